# Contents of the hand-off GDS, for flow/handoff_check.tcl
# klayout -zz -rd gds=GDS -rd tech=LYT -rd out=SUMMARY -r scripts/handoff_gds.py

import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
lines = ["top " + " ".join(tops)]
if len(tops) != 1:
    sys.exit("expected one top cell, found %d" % len(tops))
top = layout.top_cells()[0]
box = top.dbbox()
lines.append("bbox %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))

# Layers drawn by the block itself, in its own cell and its vias, against the
# layer map of the technology file that the GDS was streamed with
with open(tech) as file:
    text = file.read()
mapped = set()
for entry in re.findall(r"layer_map\(([^)]*)\)", text):
    mapped.update(re.findall(r"(\d+/\d+)'", entry))
if not mapped:
    sys.exit("no layer map in " + tech)
own = set()
for cell in [top] + [layout.cell(index) for index in top.each_child_cell()]:
    if cell is not top and not cell.name.startswith("VIA"):
        continue
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            own.add("%d/%d" % (info.layer, info.datatype))
for layer in sorted(own):
    lines.append("layer %s %s" % (layer, "mapped" if layer in mapped else "unmapped"))

# Cells placed as instances of the top, by name, and those without layout
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    counts[name] = counts.get(name, 0) + instance.size()
for name in sorted(counts):
    cell = layout.cell(name)
    lines.append("cell %s %d%s" % (name, counts[name], " empty" if cell.bbox().empty() else ""))

with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("%s: top %s, %d own layers, %d cells in %d masters" % (gds, tops[0], len(own), sum(counts.values()), len(counts)))
