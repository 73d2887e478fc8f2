# ==============================================================
# layout_image.py  picture of a partition layout from its DEF
# ==============================================================

import os
import sys

import pya

def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
lef_files = os.environ["LEF_FILES"].split()
layer_properties = os.environ.get("LAYER_PROPERTIES", "")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
if layer_properties:
    view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Cells named in HIGHLIGHT (lines of name, master, x and y in um) are
# drawn as filled boxes on a layer of their own
highlight = os.environ.get("HIGHLIGHT", "")
if highlight:
    cellview = view.active_cellview()
    layout = cellview.layout()
    marker = layout.layer(pya.LayerInfo(10000, 0, "patch"))
    top = cellview.cell
    for line in open(highlight):
        fields = line.split()
        if len(fields) < 4:
            continue
        x, y = float(fields[2]), float(fields[3])
        top.shapes(marker).insert(pya.DBox(x - 2.0, y - 1.89, x + 2.0, y + 1.89))
    properties = pya.LayerPropertiesNode()
    properties.source = "10000/0@1"
    properties.fill_color = 0xff00cc
    properties.frame_color = 0xff00cc
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Close-up of a window in um (WINDOW = "x1 y1 x2 y2")
width, height = 1600, 800
window = os.environ.get("WINDOW", "").split()
if window:
    x1, y1, x2, y2 = (float(value) for value in window)
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    height = int(width * (y2 - y1) / (x2 - x1))

view.save_image(image_file, width, height)

if not os.path.exists(image_file):
    sys.exit(f"no image written to {image_file}")
