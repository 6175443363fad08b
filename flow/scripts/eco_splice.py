# Reads the wiring of the patch nets from the scratch route's DEF and writes it as one Tcl list
# per net, {net {layer element ...} ... kind}, for the encoder in eco_splice.tcl. The kind is net
# for wiring that replaces the net's, or branch for wiring added to a net that kept its own. An element is
# {point x y}, {via name} or {rect dx1 dy1 dx2 dy2}. Arguments: routed DEF (its later passes are
# found beside it), patch net list, output.
import glob
import re
import sys

routed, net_list, output = sys.argv[1:4]
patch = [line for line in open(net_list).read().split("\n") if line]
taps = set(line for line in open(net_list.replace(".nets", ".taps")).read().split("\n") if line)
# Nets that take a register pin's via stack: the stack's vias come first, then the branch.
stacks = {}
for line in open(routed + ".stacks").read().split("\n"):
    if line:
        name, paths = re.match(r"\{(.*?)\} \{(.*)\}$", line).groups()
        stacks[name] = paths
# The route's later passes (routed.pass2 and on) routed some patch nets again, with the others
# held: their wiring replaces the first pass's.
entries = {}
for number, source in enumerate([routed] + sorted(glob.glob(routed + ".pass[0-9]"))):
    text = open(source).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"{source}: no NETS section")
    for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
        if number == 0 or "+ ROUTED" in entry:
            entries[entry.split()[1]] = entry

token = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)|(\S+)")
lines = []
unrouted = []
for name in patch:
    source = name + "_branch" if name in taps or name in stacks else name
    if source not in entries:
        sys.exit(f"{routed}: patch net {source} is not in NETS")
    entry = entries[source]
    routing = entry.split("+ ROUTED", 1)
    if len(routing) == 1:
        unrouted.append(name)
        lines.append("{%s} {} %s" % (name, "branch" if name in taps else "net"))
        continue
    body = re.sub(r"\s*\+ [A-Z]+.*$", "", routing[1].rstrip(" ;\n"), flags=re.S)
    paths = []
    for statement in re.split(r"\bNEW\b", body):
        words = statement.split(None, 1)
        layer, rest = words[0], words[1] if len(words) > 1 else ""
        elements = []
        x = y = None
        for found in token.finditer(rest):
            if found.group(1):
                elements.append("{rect %s %s %s %s}" % found.group(1, 2, 3, 4))
            elif found.group(5):
                x = x if found.group(5) == "*" else found.group(5)
                y = y if found.group(6) == "*" else found.group(6)
                extension = f" {found.group(7)}" if found.group(7) is not None else ""
                elements.append(f"{{point {x} {y}{extension}}}")
            elif re.fullmatch(r"[A-Za-z]\w*", found.group(8)):
                elements.append(f"{{via {found.group(8)}}}")
            else:
                sys.exit(f"{routed}: {name}: cannot read '{found.group(8)}' in {statement.strip()[:80]}")
        paths.append("{%s %s}" % (layer, " ".join(elements)))
    if name in stacks:
        paths.insert(0, stacks[name])
    lines.append("{%s} {%s} %s" % (name, " ".join(paths), "branch" if name in taps else "net"))

with open(output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"patch nets {len(patch)}, without wiring {len(unrouted)}: {unrouted[:8]}")
