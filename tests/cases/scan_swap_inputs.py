#!/usr/bin/env python3
"""Broken scan netlist: the scan inputs of two flops far apart swapped.

Usage: scan_swap_inputs.py NETLIST_IN NETLIST_OUT
The flops are the 100th and the 20,000th scan flop of the netlist. On two
chains, each chain then continues into the other's tail. On one chain, the
stretch between them becomes a loop that the chain skips.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

scan_inputs = [match for match in re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((?:[^;]*?)\.SI\(([^)]+)\)", text)]
if len(scan_inputs) < 20000:
    sys.exit(f"{source}: only {len(scan_inputs)} scan flops")
first, second = scan_inputs[99], scan_inputs[19999]
if first.group(1) == second.group(1):
    sys.exit(f"{source}: both flops share scan input {first.group(1)}")

pieces = [
    text[:first.start(1)], second.group(1),
    text[first.end(1):second.start(1)], first.group(1),
    text[second.end(1):],
]
open(target, "w").write("".join(pieces))
print(f"swapped scan inputs {first.group(1)} and {second.group(1)}, written to {target}")
