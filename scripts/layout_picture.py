#!/usr/bin/env python3
"""Picture of the merged GDS for the README: wells, devices and cell outlines only."""
import sys

import klayout.lay as lay

# n-well, active, gate and diffusion layers, and the cells' outlines (235); metal is left
# out because the power mesh covers everything below it
SHOWN = {1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 235}

gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in SHOWN
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, width, height)
print(f"picture: {png} from {gds}")
