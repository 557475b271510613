"""Routed layout picture from the final GDS, drawn with KLayout: signal metals only."""

import sys

import klayout.lay as lay

gds, picture = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for source, colour in (("20/0", 0x4060ff), ("30/0", 0x30b040), ("40/0", 0xe0a000),
                       ("50/0", 0xe04040), ("60/0", 0xa040e0), ("70/0", 0x00c0c0)):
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
print("routed picture:", picture)
