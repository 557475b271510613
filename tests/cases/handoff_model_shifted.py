# A damaged timing model: every setup and hold constraint and every delay 20 ps lower
# python3 tests/cases/handoff_model_shifted.py MODEL.lib DAMAGED.lib
# python3 tests/cases/handoff_model_shifted.py MODEL.lib DAMAGED.lib

import re
import sys

source, target = sys.argv[1], sys.argv[2]
shift = 20.0
tables = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
lines = open(source).read().split("\n")
table = False
changed = 0
for index, line in enumerate(lines):
    if re.match(r"\s*(%s)\(" % "|".join(tables), line):
        table = True
    elif table and re.match(r"\s*values\(", line):
        values = re.search(r'values\("([^"]*)"\)', line).group(1)
        moved = ",".join("%.5f" % (float(value) - shift) for value in values.split(","))
        lines[index] = line.replace(values, moved)
        table = False
        changed += 1
if changed == 0:
    sys.exit("no timing tables in " + source)
open(target, "w").write("\n".join(lines))
print("%s: %d tables moved by -%.0f ps" % (target, changed, shift))
