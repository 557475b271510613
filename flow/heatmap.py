"""Routing congestion picture from a heatmap dump of OpenROAD."""

import csv
import struct
import sys
import zlib

BIN = 2.0
SCALE = 3

cells = []
with open(sys.argv[1]) as source:
    reader = csv.reader(source)
    next(reader)
    for row in reader:
        cells.append([float(value) for value in row])
if not cells:
    sys.exit("no heatmap data in " + sys.argv[1])

x0 = min(cell[0] for cell in cells)
y0 = min(cell[1] for cell in cells)
columns = int((max(cell[2] for cell in cells) - x0) / BIN) + 1
rows = int((max(cell[3] for cell in cells) - y0) / BIN) + 1

# Mean usage of the routing cells whose centre falls in each bin
total = [[0.0] * columns for _ in range(rows)]
count = [[0] * columns for _ in range(rows)]
for cell in cells:
    column = int(((cell[0] + cell[2]) / 2 - x0) / BIN)
    row = int(((cell[1] + cell[3]) / 2 - y0) / BIN)
    total[row][column] += cell[4]
    count[row][column] += 1


# Blue below 50%, through green and yellow to red at 100%
def colour(value):
    value = max(0.0, min(value, 100.0)) / 100.0
    if value < 0.5:
        return (int(60 + 120 * value * 2), int(90 + 165 * value * 2), 255 - int(155 * value * 2))
    return (255, int(255 - 255 * (value - 0.5) * 2), 60)


lines = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        pixel = colour(total[row][column] / count[row][column]) if count[row][column] else (255, 255, 255)
        line.extend([pixel] * SCALE)
    lines.extend([line] * SCALE)

width = columns * SCALE
height = rows * SCALE
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in lines)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n")
    target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    target.write(chunk(b"IEND", b""))
print(f"congestion: {len(cells)} routing cells, peak {max(cell[4] for cell in cells):.1f}%, {sys.argv[2]}")
