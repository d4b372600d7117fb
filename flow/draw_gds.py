# Layout picture of the final GDS, in the platform's layer colours
# usage: draw_gds.py GDS LYP PNG
import sys

import klayout.lay as lay

gds, properties, picture = sys.argv[1:4]
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 620)
print(f"{picture}: 1200 x 620 pixels")
