"""Damaged input for the clock pin check: a copy of a SPEF in which the net of clk_video carries
0.2 pF more on its port node, as if the pin drove a long wire to its tree again.

Usage: bad_clock_pins.py IN.spef OUT.spef
"""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    lines = file.read().split("\n")

# The net may be written by name or through the name map.
alias = "clk_video"
for line in lines:
    if line.startswith("*D_NET"):
        break
    match = re.fullmatch(r"(\*\d+) clk_video", line)
    if match:
        alias = match.group(1)

state = "outside"
damaged = 0
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        state = "net" if line.split()[1] == alias else "outside"
    elif state == "net" and line == "*CAP":
        state = "cap"
    elif state == "cap":
        number, node, value = line.split()
        lines[index] = f"{number} {node} {float(value) + 0.2:g}"
        damaged += 1
        state = "outside"

if damaged != 1:
    sys.exit(f"bad_clock_pins: net clk_video ({alias}) has no capacitance to damage in {source}")
with open(target, "w") as file:
    file.write("\n".join(lines))
print(f"bad_clock_pins: {target} adds 0.2 pF to clk_video")
