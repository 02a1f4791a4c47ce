# ----------------------------------------------------------------------------
# layout_image.py  PNG picture from the boxes of layout_boxes.py
# ----------------------------------------------------------------------------
import argparse
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--palette", choices=("layout", "threshold"), default="layout")
arguments = parser.parse_args()

# Picture layers and colours
if arguments.palette == "layout":
    layers = {"die": (1, 0x303030), "fill": (2, 0xd8d8d8), "cell": (3, 0x4a7fc0), "macro": (4, 0xc8443c),
              "wire": (5, 0x5a9e3a), "marked": (6, 0xf0a000)}
else:
    # RVT in blue, light where it was already, dark where swapped; the low
    # thresholds in warm colours and on top, swapped LVT in green
    layers = {"die": (1, 0x303030), "fill": (2, 0xeeeeee), "macro": (4, 0x808080), "rvt": (7, 0xa9c8e8),
              "to_rvt": (8, 0x1c3f94), "lvt": (9, 0xf0a000), "to_lvt": (10, 0x2e8b3a), "slvt": (11, 0xe03c31)}

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
index = {kind: picture.layer(number, 0) for kind, (number, _) in layers.items()}

with open(arguments.boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        canvas.shapes(index[kind]).insert(db.DBox(x0, y0, x1, y1))

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "picture.oas")
    picture.write(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.max_hier()

    colours = {number: colour for number, colour in layers.values()}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        colour = colours.get(properties.source_layer, 0x000000)
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if properties.source_layer == layers["die"][0] else 0
        view.set_layer_properties(layer, properties)
        layer.next()

    view.zoom_fit()
    box = view.box()
    height = int(arguments.width * box.height() / max(box.width(), 1e-9))
    view.save_image(arguments.png_file, arguments.width, height)
