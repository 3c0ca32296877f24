# ----------------------------------------------------------------------------
# gds.py
# Merge the final DEF with the cell layouts
# ----------------------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd def=FILE.def -rd gds=FILE.gds

import os
import re

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "enfield_dls"
def_file = globals()["def"]
gds_file = globals()["gds"]

# The fakerams ship no layout and stay empty, as black boxes.
allow_empty = re.compile(r"^fakeram")

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", "%s.lef" % name)
              for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]

for path in [def_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        raise RuntimeError("gds: missing input %s" % path)

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so every LEF is
# named here with its full path. Without them the vias of the routing would
# be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError("gds: the DEF has no cell %s" % top_name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The outlines that the LEF gave each cell are cleared, and the library's
# layouts take their place under the same names. The DEF's via cells stay.
lef_masters = set()
for path in lef_files:
    with open(path) as handle:
        lef_masters.update(line.split()[1] for line in handle if line.startswith("MACRO "))

masters = set()
for cell in layout.each_cell():
    if cell.name in lef_masters:
        masters.add(cell.name)
        cell.clear()

for path in cell_gds:
    layout.read(path)

missing = sorted(name for name in masters
                 if layout.cell(name).is_empty() and not allow_empty.match(name))
if missing:
    raise RuntimeError("gds: no layout for %d cells: %s" % (len(missing), ", ".join(missing[:10])))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the top cell and what it instantiates are written, so the unused
# cells of the libraries stay out.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top_name)
output.write(gds_file)
print("gds: wrote %s with %d cells; empty black boxes: %s" % (gds_file, output.cells(), ", ".join(empty) or "none"))
