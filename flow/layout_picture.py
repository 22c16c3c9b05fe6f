import os
import sys

import pya

platform = globals()["platform"]
gds_file = globals()["gds_file"]
png_file = globals()["png_file"]


# klayout exits with 0 on sys.exit with a message
def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)


width = 1200

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# the M8 and M9 power mesh would hide the cells and the signal wiring
for layer in view.each_layer():
    if layer.source_layer in (80, 85, 90):
        layer.visible = False

box = view.active_cellview().cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
if not os.path.isfile(png_file):
    fail("%s not written" % png_file)
print("wrote %s: %d x %d" % (png_file, width, height))
