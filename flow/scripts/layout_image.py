# Layout picture

import os
import pya

colours = {"die": (0x202020, 1), "macro": (0xd8d8d8, 0), "cell": (0x5f86c4, 0), "strap": (0x909090, 0),
           "pin": (0xc02020, 0), "overflow": (0xff3030, 0)}
order = ["die", "macro", "cell", "strap", "pin", "overflow"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(order)}

# Read the placed shapes
for line in open(os.environ["BOXES_FILE"]):
    kind, x0, y0, x1, y1 = line.split()
    top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

# Mark the global router's overflow, one box for each congested cell
report = os.environ.get("CONGESTION_REPORT", "")
if report and os.path.exists(report):
    for line in open(report):
        if line.strip().startswith("bbox = "):
            text = line.split("=", 1)[1].split("on Layer")[0]
            numbers = [float(value) for value in text.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()]
            top.shapes(layers["overflow"]).insert(pya.DBox(*numbers[:4]))

# Draw every kind in its own colour
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (order.index(kind) + 1, index + 1)
    colour, pattern = colours[kind]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "2000"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["IMAGE_FILE"], width, height)
print("layout_image: wrote " + os.environ["IMAGE_FILE"])
