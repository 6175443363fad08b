import re
import sys

# A damaged copy of a final DEF for the wiring comparison: in the first clock net that touches
# no spare cell, one vertical wire segment is moved east by one track (0.48 um).
source_file, damaged_file = sys.argv[1:3]
SEGMENT = re.compile(r"^(\s+NEW (Metal\d) \( )(\d+)( \d+ \) \( \* \d+ \))\s*;?\s*$")

with open(source_file) as file:
    lines = file.readlines()

section = None
statement = []
moved = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        section = "NETS"
        continue
    if section != "NETS":
        continue
    if line.startswith("END NETS"):
        break
    if line.lstrip().startswith("- "):
        statement = [number]
    else:
        statement.append(number)
    if not line.rstrip().endswith(";"):
        continue
    text = "".join(lines[index] for index in statement)
    if "+ USE CLOCK" in text and "spare_" not in text:
        for index in statement:
            match = SEGMENT.match(lines[index])
            if match:
                x = int(match.group(3))
                ending = " ;\n" if lines[index].rstrip().endswith(";") else "\n"
                lines[index] = f"{match.group(1)}{x + 480}{match.group(4)}{ending}"
                moved = (text.split()[1], match.group(2), x, index + 1)
                break
    if moved:
        break

if moved is None:
    sys.exit("no vertical segment of a clock net found")
with open(damaged_file, "w") as file:
    file.writelines(lines)
name, layer, x, line_number = moved
print(f"clock net {name}: {layer} segment at x {x} moved to x {x + 480} (line {line_number})")
