import re
import sys

# A damaged copy of revision B's final netlist for the patch comparison: the first spare cell that
# the ECO script names trades all its connections with a spare of the same master that it does
# not name, as if B's patch had taken the wrong cell of a cluster.
netlist_file, spare_file, damaged_file = sys.argv[1:4]
with open(netlist_file) as file:
    text = file.read()
with open(spare_file) as file:
    named = list(dict.fromkeys(re.findall(r"\bspare_\d+_\d+_\w+", file.read())))

statements = {match.group(2): match for match in
              re.finditer(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);", text, re.M | re.S)}
chosen = next((name for name in named if name in statements), None)
if chosen is None:
    sys.exit(f"no spare cell of {spare_file} in {netlist_file}")
master = statements[chosen].group(1)
other = next((name for name, match in sorted(statements.items())
              if match.group(1) == master and name not in named), None)
if other is None:
    sys.exit(f"no unnamed spare {master} in {netlist_file}")

first, second = sorted((statements[chosen], statements[other]), key=lambda match: match.start())
text = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)] + first.group(3)
        + text[second.end(3):])
with open(damaged_file, "w") as file:
    file.write(text)
print(f"{chosen} and {other} ({master}) trade their connections")
