import os

import pya

gds = os.environ["PICTURE_GDS"]
out = os.environ["PICTURE_OUT"]
width = int(os.environ.get("PICTURE_WIDTH", "600"))
highest = int(os.environ.get("PICTURE_TOP_METAL", "9"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()

# METAL LAYERS
# ASAP7 stream numbers with datatype 0, drawn lower metals first.
metals = [(19, "#3050ff"), (20, "#ff3030"), (30, "#30c030"), (40, "#ffb000"),
          (50, "#30d0ff"), (60, "#ff40ff"), (70, "#f0f0f0"), (80, "#a0a0ff"), (90, "#ffff60")]
# The top's M8 and M9 carry only the supply mesh, which would hide the rest.
for number, color in metals[:highest]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()

# Height follows the die's own aspect.
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.set_config("background-color", "#000000")
view.save_image(out, width, height)
