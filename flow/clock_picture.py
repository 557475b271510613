"""Draws the clock tree dump of clock_picture.tcl with KLayout."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")

# Kind: layer, fill, frame, dither pattern (0 solid, 1 hollow)
styles = {
    "die": (0, 0xffffff, 0x000000, 1),
    "macro": (1, 0xc8c8c8, 0x808080, 0),
    "leaf": (2, 0xc8daf0, 0xc8daf0, 0),
    "tree": (3, 0x1060d0, 0x1060d0, 0),
    "gate": (4, 0x20a040, 0x20a040, 0),
    "trunk": (5, 0xd02020, 0xd02020, 0),
    "trunk_cell": (6, 0x600000, 0x600000, 0),
}
widths = {"leaf": 40, "tree": 300, "trunk": 1200}
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in styles.items()}

with open(source) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = (int(float(value)) for value in values)
        if kind in widths:
            # Driver to load, x first
            path = db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1)], widths[kind])
            top.shapes(layers[kind]).insert(path)
        else:
            grow = 1500 if kind in ("gate", "trunk_cell") else 0
            top.shapes(layers[kind]).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

scratch = target + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.clear_layers()
for kind, (number, fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1500, 1000)
os.remove(scratch)
