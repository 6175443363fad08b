# Routes only the patch nets. In a scratch database read from the patched DEF, every other net
# becomes a special net whose shapes the router must keep, because the router otherwise moves
# neighbouring wires and clock trunks of a routed block, whatever their wire type.
# Environment: MARGAM_EDIT (prefix of the patched DEF and its net list), MARGAM_ROUTED (DEF out),
# MARGAM_LEFS, MARGAM_THREADS, MARGAM_SCRIPTS (flow/scripts, for the splice that the antenna check
# reads).
import os
import re
import subprocess
import odb
from openroad import Design, Tech


# The wire path iterator leaves out the router's RECT patches (minimum area), so they are read
# from the DEF: {net: [(layer, x, y, dx1, dy1, dx2, dy2), ...]}.
def def_patches(path):
    patches = {}
    name = None
    inside = False
    rect = re.compile(r"(?:NEW|ROUTED)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            found = rect.search(line)
            if found:
                layer, *numbers = found.groups()
                patches.setdefault(name, []).append((layer, *map(int, numbers)))
    return patches

tech = Tech()
for lef in os.environ["MARGAM_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["MARGAM_EDIT"] + ".def")
block = design.getBlock()
edit = os.environ["MARGAM_EDIT"]
patches = def_patches(edit + ".def")
patch = set(open(os.environ["MARGAM_EDIT"] + ".nets").read().split())
threads = os.environ.get("MARGAM_THREADS", "8")
top_layer = os.environ.get("MARGAM_TOP_LAYER", "Metal4")
patch_layers = ["Metal2", "Metal3", "Metal4", "Metal5"][:["Metal2", "Metal3", "Metal4", "Metal5"].index(top_layer) + 1]
design.evalTclString(f"set_thread_count {threads}")

# Moves the spare inputs of a held net to a new net that ends on a pin drawn over the held
# wiring, and returns the new net's name.
def make_branch(name, spares, layer, box):
    branch = odb.dbNet_create(block, name + "_branch")
    branch.setSigType("SIGNAL")
    for iterm in spares:
        iterm.disconnect()
        iterm.connect(branch)
    term = odb.dbBTerm_create(branch, name + "_branch")
    term.setIoType("INOUT")
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    return branch.getName()

# BRANCHES
# A net that only gained spare inputs keeps its wiring and is held like the others. Its spare
# inputs move to a branch net that ends on a pin drawn over the held wiring where it comes
# nearest, and the branch is added to the net's wiring afterwards.
taps = [line for line in open(os.environ["MARGAM_EDIT"] + ".taps").read().split("\n") if line]
routed = set(patch) - set(taps)
for name in taps:
    net = block.findNet(name)
    spares = [iterm for iterm in net.getITerms() if iterm.getInst().getName().startswith("spare_")]
    if not spares:
        raise SystemExit(f"tap {name} has no spare input")
    boxes = [iterm.getBBox() for iterm in spares]
    cx = sum((b.xMin() + b.xMax()) // 2 for b in boxes) // len(boxes)
    cy = sum((b.yMin() + b.yMax()) // 2 for b in boxes) // len(boxes)
    # The branch ends on the net's own wiring where it comes nearest the spares, on the upper
    # layers and away from the cell pins, where the held neighbours leave the most room.
    pins = [iterm.getBBox() for iterm in net.getITerms() if iterm not in spares]
    candidates = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or shape.getTechLayer().getName() not in patch_layers:
                continue
            # points along the segment, at least 0.6 um inside its ends where it allows
            length = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
            horizontal = shape.xMax() - shape.xMin() > shape.yMax() - shape.yMin()
            low, high = (shape.xMin(), shape.xMax()) if horizontal else (shape.yMin(), shape.yMax())
            margin = min(600, (high - low) // 2)
            nearest = min(max(cx if horizontal else cy, low + margin), high - margin)
            for along in sorted({nearest, *range(low + margin, high - margin + 1, 1000)}):
                x, y = (along, (shape.yMin() + shape.yMax()) // 2) if horizontal else ((shape.xMin() + shape.xMax()) // 2, along)
                clearance = min((max(b.xMin() - x, x - b.xMax(), 0) + max(b.yMin() - y, y - b.yMax(), 0) for b in pins), default=10**9)
                cost = abs(x - cx) + abs(y - cy) + {"Metal2": 80000, "Metal3": 40000}.get(shape.getTechLayer().getName(), 0) \
                    + (50000 if length < 2000 else 0)
                candidates.append((clearance, cost, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), x, y))
    best = None
    for needed in (3000, 1500, 600, 0):
        fitting = [c for c in candidates if c[0] >= needed]
        if fitting:
            clearance, *best = min(fitting, key=lambda c: c[1])
            break
    if best is None:
        raise SystemExit(f"tap {name} has no wiring for a branch")
    print(f"branch {name}: {best[1].getName()} at ({best[6] / 1000:.2f}, {best[7] / 1000:.2f}) um, "
          f"{clearance / 1000:.2f} um from the nearest pin")
    d, layer, x0, y0, x1, y1, x, y = best
    half = 2000
    if x1 - x0 > y1 - y0:
        x0, x1 = max(x0, x - half), min(x1, x + half)
    else:
        y0, y1 = max(y0, y - half), min(y1, y + half)
    # the pin on the manufacturing grid, inside the segment
    grid = tech.getDB().getTech().getManufacturingGrid()
    x0, y0 = -(-x0 // grid) * grid, -(-y0 // grid) * grid
    x1, y1 = x1 // grid * grid, y1 // grid * grid
    routed.add(make_branch(name, spares, layer, (x0, y0, x1, y1)))
# REGISTER PINS
# A register's D pin moves to the patch gate's net. Its release 1.1 via stack stays where it is
# and goes to the new net, held like the others, so the router never reaches the pin again. The
# gate's output joins the top of the stack by a branch.
base = odb.dbDatabase.create()
odb.read_db(base, os.environ["MARGAM_BASE_ODB"])
base_patches = def_patches(os.environ["MARGAM_BASE_DEF"])
stacks = {}
for line in open(os.environ["MARGAM_EDIT"] + ".moved").read().split("\n"):
    if not line:
        continue
    instance, pin_name, old_name, new_name = line.split("\t")
    pin_box = base.getChip().getBlock().findInst(instance).findITerm(pin_name).getBBox()
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(base.getChip().getBlock().findNet(old_name).getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() and shape.getType() == odb.dbShape.TECH_VIA:
                x, y = shape.getViaXY()
                vias.append((x, y, shape.getTechVia().getName()))
    landing = [v for v in vias if pin_box.xMin() <= v[0] <= pin_box.xMax() and pin_box.yMin() <= v[1] <= pin_box.yMax()
               and v[2].startswith("Via1")]
    if len(landing) != 1:
        raise SystemExit(f"{instance}/{pin_name}: {len(landing)} Via1 on the pin in {old_name}")
    x, y = landing[0][:2]
    stack = [v for v in vias if (v[0], v[1]) == (x, y)]
    stack_patches = [p for p in base_patches.get(old_name, []) if (p[1], p[2]) == (x, y)]
    net = block.findNet(new_name)
    swire = odb.dbSWire_create(net, "ROUTED")
    for vx, vy, via_name in stack:
        odb.dbSBox_create(swire, tech.getDB().getTech().findVia(via_name), vx, vy, "NONE")
    for layer_name, px, py, dx1, dy1, dx2, dy2 in stack_patches:
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer_name), px + dx1, py + dy1, px + dx2, py + dy2, "NONE")
    net.setSpecial()
    top = max(stack, key=lambda v: v[2])
    top_via = tech.getDB().getTech().findVia(top[2])
    layer = top_via.getTopLayer()
    box = [b for b in top_via.getBoxes() if b.getTechLayer().getName() == layer.getName()][0]
    spares = [iterm for iterm in net.getITerms() if iterm.getInst().getName().startswith("spare_")]
    routed.discard(new_name)
    routed.add(make_branch(new_name, spares, layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    taps.append(new_name)
    stacks[new_name] = ["{%s {point %d %d} {via %s}}" % (tech.getDB().getTech().findVia(v[2]).getBottomLayer().getName(), v[0], v[1], v[2])
                        for v in stack] + ["{%s {point %d %d} {rect %d %d %d %d}}" % p for p in stack_patches]
with open(os.environ["MARGAM_ROUTED"] + ".stacks", "w") as out:
    for name, stack in stacks.items():
        out.write("{%s} {%s}\n" % (name, " ".join(stack)))

# GUIDES
# The global router does not count special wiring as used, so it would lead the patch nets
# through full channels. Every net is routed globally while all are still ordinary nets, and the
# patch nets keep the guides found among the others.
design.evalTclString(f"source {os.environ['MARGAM_SCRIPTS']}/fastroute.tcl")
# The first pass routes the patch on Metal2 to Metal4 (MARGAM_TOP_LAYER), below the held nets'
# Metal5; only the antenna passes below go up to Metal5.
design.evalTclString(f"set_routing_layers -signal Metal2-{top_layer} -clock Metal2-{top_layer}")
design.evalTclString("global_route -allow_congestion")

# HELD NETS
# A held net's wiring becomes special wiring, RECT patches included.
def hold(net, patches):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    for layer, x, y, dx1, dy1, dx2, dy2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()

held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    hold(net, patches)
    held += 1
print(f"held nets {held}, patch nets {len(patch)}, branches {len(taps)}")

# ROUTE
# 30 iterations, as in the trial routes: the branch pins keep their shorts to the wiring under them
# to the end, and every iteration after the 30th costs minutes on those alone.
end_iteration = os.environ.get("MARGAM_DRT_ITERATIONS", "30")
extra = os.environ.get("MARGAM_DRT_ARGS", "")
output = os.environ["MARGAM_ROUTED"]

# The detailed router takes its layer range once, at its first run, so it is set to Metal2 to
# Metal5 for every pass; the first pass's guides keep it on Metal2 to MARGAM_TOP_LAYER. A pass
# that stops with an error stops the script (the router writes no report without a violation).
def route(out):
    open(f"{out}.drc", "w").close()
    if design.evalTclString(f"catch {{detailed_route -verbose 1 -droute_end_iter {end_iteration} {extra} "
                            f"-output_drc {out}.drc}} margam_error") != "0":
        raise SystemExit(f"detailed_route stopped: {design.evalTclString('set margam_error')}")
    design.evalTclString(f"write_def {out}")

# The patch nets that break an antenna rule once the wiring of every pass so far is spliced into
# the patched database, as the layout stage does (eco_splice.py and eco_splice.tcl, which then
# checks every net), each with the layers where it does. A net's wiring in the scratch database is
# the net itself, or its branch where it keeps its wiring or a register's via stack.
def antenna_breaks(out):
    scripts = os.environ["MARGAM_SCRIPTS"]
    subprocess.run(["python3", f"{scripts}/eco_splice.py", output, edit + ".nets", f"{out}.wires"], check=True)
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, f"{scripts}/eco_splice.tcl"], check=True,
                   env=dict(os.environ, MARGAM_EDIT=edit, MARGAM_WIRES=f"{out}.wires",
                            MARGAM_ANTENNA_REPORT=f"{out}.antenna"),
                   stdout=open(f"{out}.splice.log", "w"), stderr=subprocess.STDOUT)
    breaks = {}
    for entry in open(f"{out}.antenna").read().split("Net: ")[1:]:
        name = entry.split()[0]
        layer = None
        for line in entry.split("\n"):
            found = re.match(r"\s*Layer: (\S+)", line)
            if found:
                layer = found.group(1)
            elif "VIOLATED" in line:
                breaks.setdefault(name, set()).add(layer)
    unknown = sorted(set(breaks) - patch)
    if unknown:
        raise SystemExit(f"nets outside the patch break an antenna rule once spliced: {unknown}")
    return {(name + "_branch" if block.findNet(name + "_branch") is not None else name): layers
            for name, layers in breaks.items()}

# JUMPERS
# Where a gate's piece of a patch net on one layer grows too long before the net reaches its
# driver on a higher layer, the net's guides on that layer are kept only in the global-routing
# cells at and beside its pins, and where the net comes up from the layer below, and move two
# layers up (same direction) elsewhere, with the layer between for the vias. The run then leaves the gate's piece as soon as it can, and joins the
# driver on the top layer. These passes route up to Metal5.
grid = block.getGCellGrid()
step_x = grid.getGridX()[1] - grid.getGridX()[0]
step_y = grid.getGridY()[1] - grid.getGridY()[0]
lift_to = {"Metal2": ("Metal3", "Metal4"), "Metal3": ("Metal4", "Metal5")}

def lift(net, layers):
    db_tech = tech.getDB().getTech()
    near = set()
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
    for box in boxes:
        for ix in range(box.xMin() // step_x - 1, box.xMax() // step_x + 2):
            for iy in range(box.yMin() // step_y - 1, box.yMax() // step_y + 2):
                near.add((ix, iy))
    old = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isConnectedToTerm(), g.isJumper())
           for g in net.getGuides()]
    net.clearGuides()
    # the cells where the net comes up from the layer below keep the layer for the via
    below = {"Metal2": "Metal1", "Metal3": "Metal2"}
    joins = {name: set() for name in below}
    for layer, _, box, *_ in old:
        for name, lower in below.items():
            if layer.getName() == lower:
                joins[name] |= {(ix, iy) for ix in range(box.xMin() // step_x, (box.xMax() - 1) // step_x + 1)
                                for iy in range(box.yMin() // step_y, (box.yMax() - 1) // step_y + 1)}
    lifted = 0
    for layer, via_layer, box, congested, to_term, jumper in old:
        name = layer.getName()
        if name not in layers or name not in lift_to:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
            continue
        for ix in range(box.xMin() // step_x, (box.xMax() - 1) // step_x + 1):
            for iy in range(box.yMin() // step_y, (box.yMax() - 1) // step_y + 1):
                cell = odb.Rect(max(box.xMin(), ix * step_x), max(box.yMin(), iy * step_y),
                                min(box.xMax(), (ix + 1) * step_x), min(box.yMax(), (iy + 1) * step_y))
                if (ix, iy) in near or (ix, iy) in joins[name]:
                    odb.dbGuide_create(net, layer, via_layer, cell, congested).setIsConnectedToTerm(to_term)
                else:
                    lifted += 1
                for upper in lift_to[name]:
                    upper_layer = db_tech.findLayer(upper)
                    odb.dbGuide_create(net, upper_layer, upper_layer, cell, congested)
    return lifted

# The router's violations of one pass that stay (see VIOLATIONS below), and the patch nets in them
# that this pass routed.
def router_faults(out):
    reports = []
    for report in open(out + ".drc").read().split("violation type:")[1:]:
        nets = sorted(set(re.findall(r"net:(\S+)", report)))
        if len(nets) == 2 and nets[1] == nets[0] + "_branch":
            continue
        reports.append(("violation type:" + report, nets))
    names = set()
    for _, nets in reports:
        for name in nets:
            net = block.findNet(name)
            if net is not None and not net.isSpecial():
                names.add(name)
    return reports, names

design.evalTclString("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
route(output)
passes = [output]
for attempt in range(2, 5):
    breaks = antenna_breaks(passes[-1])
    print(f"pass {len(passes)}: patch nets over an antenna ratio {len(breaks)}: "
          + ", ".join(f"{name} ({' '.join(sorted(layers))})" for name, layers in sorted(breaks.items())))
    liftable = {name: layers for name, layers in breaks.items() if any(layer in lift_to for layer in layers)}
    # A patch net in a violation that the router left is routed again beside the others, held.
    reports, faulty = router_faults(passes[-1])
    retry = sorted(faulty - set(liftable))
    print(f"pass {len(passes)}: router violations {len(reports)}, patch nets in them routed again: {retry}")
    if not liftable and not retry:
        break
    # The other patch nets keep the wiring of this pass, held like the rest.
    routed_patches = def_patches(passes[-1])
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None and net.getName() not in liftable \
                and net.getName() not in retry:
            hold(net, routed_patches)
    for name, layers in liftable.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        print(f"  {name}: {lift(net, layers)} guide cells lifted from {' '.join(sorted(layers))}")
    for name in retry:
        if block.findNet(name).getWire() is not None:
            odb.dbWire_destroy(block.findNet(name).getWire())
    passes.append(f"{output}.pass{attempt}")
    route(passes[-1])
    if attempt == 4:
        breaks = antenna_breaks(passes[-1])
        print(f"pass {len(passes)}: patch nets over an antenna ratio {len(breaks)}: {sorted(breaks)}")

# VIOLATIONS
# A branch pin lies on its own net's held wiring, so the router reports a short between the two,
# which the splice joins. A violation of an earlier pass on a net routed again later is gone. Every
# other violation stays.
kept = []
for number, out in enumerate(passes):
    later = set()
    for following in passes[number + 1:]:
        text = open(following).read()
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
        later |= {entry.split()[1] for entry in re.findall(r"^\s*- .*?;\s*$", nets, re.S | re.M) if "+ ROUTED" in entry}
    for report, nets in router_faults(out)[0]:
        if not later & set(nets):
            kept.append(report)
open(output + ".violations", "w").write("".join(kept))
print(f"violations {len(kept)}")
