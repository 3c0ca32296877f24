# ----------------------------------------------------------------------------
# layout_picture.py
# Picture of the final GDS
# ----------------------------------------------------------------------------
# klayout -zz -r flow/layout_picture.py -rd gds=FILE.gds -rd png=FILE.png

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds_file = globals()["gds"]
png_file = globals()["png"]
if not os.path.isfile(gds_file):
    sys.exit("layout_picture: missing %s" % gds_file)

# Upper metals and the cell outlines only: at this scale the lower layers
# are a uniform haze and bloat the file.
shown = {(40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (235, 0), (100, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    if properties.source_layer in (100, 235):
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1200, 800)
print("layout_picture: wrote %s" % png_file)
