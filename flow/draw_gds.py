# Layout picture of the final GDS: routing layers M3 to M7 in solid colours
# usage: draw_gds.py GDS LYP PNG
import sys

import klayout.lay as lay

# GDS layer numbers (drawing datatype) and colours
SHOWN = {30: 0x3060ff, 40: 0xff4040, 50: 0x30c030, 60: 0xffb000, 70: 0xd040d0}

gds, properties, picture = sys.argv[1:4]
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in SHOWN and node.source_datatype == 0
    if node.visible:
        node.fill_color = node.frame_color = SHOWN[node.source_layer]
        node.dither_pattern = 0
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 620)
print(f"{picture}: 1200 x 620 pixels")
