# Routed layout picture
# Draws a level's final GDS over the whole die: the drawn metal layers
# named in SHOWN_LAYERS, one strong colour a metal, on the platform's
# layer table.

import os
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()

# Strong colours, one for each metal, drawn in a sparse stipple so that
# lower layers show through
colours = {"M1": 0x9a9a9a, "M2": 0x2060d0, "M3": 0xd03030, "M4": 0x20a040, "M5": 0xd08000,
           "M6": 0x8030c0, "M7": 0x008080, "M8": 0xc04080, "M9": 0x404040}

# Show the drawn metal layers named in SHOWN_LAYERS; the cells' own
# layers would hide the wiring. A layer's name reads 'LAYER / TYPE NAME PURPOSE'.
shown = set(os.environ.get("SHOWN_LAYERS", "").split())
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    if node.visible and words[3] in colours:
        node.fill_color = colours[words[3]]
        node.frame_color = colours[words[3]]
        node.dither_pattern = 2
        node.width = 0
    iterator.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "2000"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["IMAGE_FILE"], width, height)
print("routed_image: wrote " + os.environ["IMAGE_FILE"])
