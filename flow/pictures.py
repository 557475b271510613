"""Placed layout and placement density pictures from a DEF, drawn with KLayout."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_dir")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bin", type=float, default=5.0, help="density bin edge in um")
parser.add_argument("--window", type=float, default=20.0, help="window edge for the peak density in um")
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/5)"
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# Placed layout: cell outlines and pins only
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, colour in (("235/5", 0x3080ff), ("M4.PIN", 0xffc000), ("M5.PIN", 0xffc000), ("M6.PIN", 0xffc000), ("M7.PIN", 0xffc000)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(args.out_dir, "placed.png"), 1500, 1000)

# Density: logic cell area over free area, by bin
outline = top.dbbox()
columns = int(outline.width() / args.bin) + 1
rows = int(outline.height() / args.bin) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]


def spread(box, grid):
    first_column, last_column = int(box.left / args.bin), int(box.right / args.bin)
    first_row, last_row = int(box.bottom / args.bin), int(box.top / args.bin)
    for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
        for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
            tile = db.DBox(column * args.bin, row * args.bin, (column + 1) * args.bin, (row + 1) * args.bin)
            overlap = tile & box
            if not overlap.empty():
                grid[row][column] += overlap.area()


# Vias of the power grid come in as cells too, so only kit cells and macros count.
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.dbbox()
    if name.startswith("fakeram"):
        spread(box, blocked)
    elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
        spread(box, cell_area)

density = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        free = args.bin * args.bin - blocked[row][column]
        if free > 0.25 * args.bin * args.bin:
            density[row][column] = cell_area[row][column] / free

# Peak density over windows of a few bins clear of the macros, the figure the
# egress spread is held to
span = max(1, int(round(args.window / args.bin)))
peak = (0.0, 0, 0)
for row in range(rows - span + 1):
    for column in range(columns - span + 1):
        used = sum(cell_area[r][c] for r in range(row, row + span) for c in range(column, column + span))
        free = sum(args.bin * args.bin - blocked[r][c] for r in range(row, row + span) for c in range(column, column + span))
        if free > 0.9 * (span * args.bin) ** 2 and used / free > peak[0]:
            peak = (used / free, column * args.bin, row * args.bin)
print(f"peak density over {args.window:.0f} um windows: {100 * peak[0]:.1f}% at ({peak[1]:.0f}, {peak[2]:.0f}) um")

# Density map: ten classes from blue (empty) to red (full), macros grey
picture = db.Layout()
picture.dbu = dbu
map_cell = picture.create_cell("density")
levels = [picture.layer(1, level) for level in range(10)]
macro_layer = picture.layer(2, 0)
for row in range(rows):
    for column in range(columns):
        tile = db.DBox(column * args.bin, row * args.bin, (column + 1) * args.bin, (row + 1) * args.bin)
        if blocked[row][column] > 0.5 * args.bin * args.bin:
            map_cell.shapes(macro_layer).insert(tile)
        else:
            level = min(9, int(density[row][column] * 10))
            map_cell.shapes(levels[level]).insert(tile)
map_view = lay.LayoutView()
index = map_view.create_layout(True)
map_view.cellview(index).layout().assign(picture)
map_view.cellview(index).cell_name = "density"
for level in range(10):
    properties = lay.LayerPropertiesNode()
    properties.source = f"1/{level}@1"
    red = int(255 * level / 9)
    colour = (red << 16) | (int(80 * (1 - abs(level - 4.5) / 4.5)) << 8) | (255 - red)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = f"{level * 10}-{level * 10 + 10}%"
    map_view.insert_layer(map_view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "2/0@1"
properties.fill_color = 0x808080
properties.frame_color = 0x808080
properties.dither_pattern = 0
map_view.insert_layer(map_view.end_layers(), properties)
map_view.max_hier()
map_view.zoom_fit()
map_view.save_image(os.path.join(args.out_dir, "density.png"), 1500, 1000)
