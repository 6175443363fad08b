import hashlib
import re
import sys
import time

base_file, eco_file, spare_file = sys.argv[1:4]
start = time.time()

# USED SPARES
# Every spare_* word of the ECO script that names an instance of the ECO database.
try:
    with open(spare_file) as file:
        words = set(re.findall(r"\bspare_\d+_\d+_\w+", file.read()))
except OSError as error:
    sys.exit(f"FAIL wires: {error}")


# READING
# A net is kept as its connections and a digest of its wiring. Regular wiring is cut into
# elements (a segment between two points, a via at a point, a patch rectangle), each with its
# layer and taper or style, so that the order in which the writer lists the paths does not
# count. Special wiring is kept path by path as written, since only a change of the power grid,
# which the ECO never makes, could alter it.
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN",
                "ESTCAP", "FREQUENCY", "XTALK", "FIXEDBUMP"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def path_elements(tokens):
    layer = tokens[0]
    attributes = []
    elements = []
    last = None
    points = 0
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("(", "RECT", "VIRTUAL"):
            opening = index if token == "(" else index + 1
            close = tokens.index(")", opening)
            values = tokens[opening + 1:close]
            index = close + 1
            if token == "RECT":
                if last is None or len(values) != 4:
                    raise ValueError(f"patch {' '.join(values)}")
                elements.append(("rect", layer, *attributes, last[:2], *values))
                continue
            if len(values) < 2 or (last is None and "*" in values[:2]):
                raise ValueError(f"point {' '.join(values)}")
            point = (last[0] if values[0] == "*" else values[0],
                     last[1] if values[1] == "*" else values[1], *values[2:])
            if token == "VIRTUAL":
                elements.append(("virtual", layer, last[:2], point))
            elif last is not None:
                elements.append(("segment", layer, *attributes, *sorted([last, point])))
            last = point
            points += 1
        elif token == "TAPER":
            attributes.append(token)
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            attributes.append(f"{token} {tokens[index + 1]}")
            index += 2
        elif last is None:
            raise ValueError(f"via {token} before any point")
        else:
            elements.append(("via", layer, *attributes, token, last[:2]))
            index += 1
    if points == 1 and not elements:
        elements.append(("point", layer, *attributes, last))
    return elements


def net_statement(tokens, special):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    rest = tokens[index:]
    use = rest[rest.index("USE") + 1] if "USE" in rest else ""
    elements = []
    if special:
        chunk = []
        for position, token in enumerate(rest):
            following = rest[position + 1] if position + 1 < len(rest) else ""
            if token == "NEW" or (token == "+" and following not in ("SHAPE", "MASK")):
                if chunk:
                    elements.append(("special", *chunk))
                chunk = []
            if token != "NEW":
                chunk.append(token)
        if chunk:
            elements.append(("special", *chunk))
        return name, sorted(connections), use, elements
    path = None
    index = 0
    while index < len(rest):
        token = rest[index]
        if token == "+" or token == "NEW":
            if path:
                elements.extend(path_elements(path))
            path = None
            keyword = rest[index + 1] if index + 1 < len(rest) else ""
            if token == "NEW" or keyword in WIRING_KEYWORDS:
                path = []
                index += 1 if token == "NEW" else 2
                continue
            if keyword not in NET_KEYWORDS:
                raise ValueError(f"unknown keyword {keyword}")
            index += 2
            continue
        if path is not None:
            path.append(token)
        index += 1
    if path:
        elements.extend(path_elements(path))
    return name, sorted(connections), use, elements


def read_def(file_name, keep=()):
    nets = {}
    details = {}
    section = None
    statement = []
    with open(file_name) as file:
        for line in file:
            if section is None:
                if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            tokens = statement[:-1]
            statement = []
            if tokens[0] != "-" or ";" in tokens:
                raise ValueError(f"unparsed statement in {section}: {' '.join(tokens[:8])}")
            special = section == "SPECIALNETS"
            try:
                name, connections, use, elements = net_statement(tokens, special)
            except ValueError as error:
                raise ValueError(f"net {tokens[1]}: {error}")
            elements = sorted(" ".join(f"({' '.join(part)})" if isinstance(part, tuple) else part
                                       for part in element) for element in elements)
            digest = hashlib.blake2b(repr(elements).encode(), digest_size=16).digest()
            nets[name] = (connections, digest, use, special)
            if name in keep:
                details[name] = elements
    if section is not None or statement:
        raise ValueError(f"{file_name} ends inside {section}")
    if not nets:
        raise ValueError(f"{file_name} has no nets")
    return nets, details


try:
    base_nets, _ = read_def(base_file)
    eco_nets, _ = read_def(eco_file)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL wires: {error}")

# PATCH NETS
# Nets on a pin of a used spare in the ECO database, and nets whose pins the ECO changed.
instances = {connection[0] for connections, *_ in eco_nets.values() for connection in connections}
used = words & instances
on_spares = {name for name, (connections, *_) in eco_nets.items()
             if any(connection[0] in used for connection in connections)}
repinned = {name for name in set(base_nets) | set(eco_nets)
            if name not in on_spares and (base_nets.get(name, ([],))[0] != eco_nets.get(name, ([],))[0])}
patch = on_spares | repinned
print(f"used spares: {len(used)} of the {len(words)} spare_* words of {spare_file} name instances "
      f"of {eco_file}")
for name in sorted(repinned):
    print(f"  pins changed on {name}, which no used spare touches")

# COMPARISON
compared = 0
clocks = 0
differ = []
for name, (connections, digest, use, special) in base_nets.items():
    if name in patch:
        continue
    compared += 1
    clocks += use == "CLOCK"
    if name not in eco_nets or eco_nets[name][1] != digest:
        differ.append(name)

if differ:
    _, base_details = read_def(base_file, set(differ[:10]))
    _, eco_details = read_def(eco_file, set(differ[:10]))
    for name in differ[:10]:
        only_base = [element for element in base_details[name] if element not in eco_details.get(name, [])]
        only_eco = [element for element in eco_details.get(name, []) if element not in base_details[name]]
        print(f"  {name} ({base_nets[name][2].lower() or 'signal'} net): {len(only_base)} wire elements only in "
              f"the base, {len(only_eco)} only in the ECO")
        for element in only_base[:3]:
            print(f"    base: {element}")
        for element in only_eco[:3]:
            print(f"    ECO:  {element}")

special_count = sum(1 for net in base_nets.values() if net[3])
print(f"nets: {len(base_nets)} in the base, {len(eco_nets)} in the ECO; {len(patch)} patch nets "
      f"({len(on_spares)} on used spare pins, {len(repinned)} more with changed pins); "
      f"{compared} compared ({clocks} clock nets, {special_count} special nets) in {time.time() - start:.0f} s")
if differ:
    sys.exit(f"FAIL wires: {len(differ)} of {compared} nets outside the patch have other wiring in the ECO "
             f"({' '.join(differ[:10])})")
print(f"PASS wires: {compared} nets outside the patch, clock nets included, keep their wiring")
