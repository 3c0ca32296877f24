# ----------------------------------------------------------------------------
# picture.py
# Placement picture of a DEF, cells coloured by unit
# ----------------------------------------------------------------------------
# klayout -zz -r flow/picture.py -rd def=FILE.def -rd png=FILE.png
# Each top-level unit (u_lane[0], u_sequencer, ...) gets a layer and colour of
# its own; SRAMs are grey, and taps and port buffers are left out.

import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lef_names += ["%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")]

sizes = {}
for name in lef_names:
    master = None
    with open(os.path.join(platform, name)) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

with open(globals()["def"]) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_for(unit):
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    return layers[unit]


top.shapes(layer_for("die")).insert(db.DBox(*die))
centres = {}
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", re.S)
for entry in components.split(";"):
    found = pattern.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master = found.group(1), found.group(2)
    if master.startswith("TAPCELL") or name.startswith(("input", "output")):
        continue
    width, height = sizes[master]
    x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
    if master.startswith("fakeram"):
        unit = "sram"
    else:
        path = name.replace("\\", "").split(".")[:-1]
        units = [index for index, part in enumerate(path) if part.startswith("u_")]
        unit = ".".join(path[:units[0] + 1]) if units else "top"
        unit = re.sub(r"\.u_tile.*", "", unit)
    top.shapes(layer_for(unit)).insert(db.DBox(x, y, x + width, y + height))
    sums = centres.setdefault(unit, [0.0, 0.0, 0])
    sums[0] += x + width / 2.0
    sums[1] += y + height / 2.0
    sums[2] += 1

labels = layout.layer(999, 0, "labels")
for unit, (x_sum, y_sum, count) in centres.items():
    if unit not in ("sram", "top"):
        top.shapes(labels).insert(db.DText(unit, db.DTrans(x_sum / count, y_sum / count)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "3")
view.set_config("text-font", "1")
view.show_layout(layout, False)
view.add_missing_layers()
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]
iterator = view.begin_layers()
index = 0
while not iterator.at_end():
    props = iterator.current()
    colour = 0xb0b0b0 if props.source_name.startswith("sram") else palette[index % len(palette)]
    if props.source_name.startswith("labels"):
        colour = 0x000000
    elif props.source_name.startswith("die"):
        colour = 0x000000
        props.dither_pattern = 1
    else:
        props.dither_pattern = 0
    props.fill_color = props.frame_color = colour
    view.set_layer_properties(iterator, props)
    index += 1
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1500, 1000)
print("picture: %s, units %s" % (globals()["png"], ", ".join(sorted(layers))))
