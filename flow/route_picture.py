"""Routed layout picture from the final GDS, drawn with KLayout: signal metals only."""

import sys

import klayout.lay as lay

COLOURS = {"M2": ("20/0", 0x4060ff), "M3": ("30/0", 0x30b040), "M4": ("40/0", 0xe0a000),
           "M5": ("50/0", 0xe04040), "M6": ("60/0", 0xa040e0), "M7": ("70/0", 0x00c0c0)}

gds, picture = sys.argv[1:3]
layers = sys.argv[3].split(",") if len(sys.argv) > 3 else list(COLOURS)

view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for layer in layers:
    source, colour = COLOURS[layer]
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
print("routed picture:", picture, "layers", ",".join(layers))
