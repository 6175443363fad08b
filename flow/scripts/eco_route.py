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

# Layer boxes of a via in the wiring, at its place: [(layer name, x0, y0, x1, y1), ...].
def via_boxes(shape):
    x, y = shape.getViaXY()
    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
    return [(b.getTechLayer().getName(), x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
            for b in via.getBoxes() if b.getTechLayer() is not None]

# (pin half length, cut half length, held stub left at each end), the first that fits
SIZES = [(800, 1030, 900), (400, 630, 300)]
FAR = 100000
REACH = 200000
level = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()
         if layer.getType() == "ROUTING"}

# The boxes of the nodes (wire segments, vias, patches: each a list of layer boxes) that are joined
# to a driver box on Metal1 through boxes on layers up to the given routing level.
def reached(nodes, drivers, top):
    kept = [[b for b in boxes if level[b[0]] <= top] for boxes in nodes]
    parent = list(range(len(kept)))
    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i
    by_layer = {}
    for index, boxes in enumerate(kept):
        for box in boxes:
            by_layer.setdefault(box[0], []).append((box, index))
    for entries in by_layer.values():
        for i, (a, ia) in enumerate(entries):
            for b, ib in entries[i + 1:]:
                if a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                    parent[find(ia)] = find(ib)
    roots = {find(index) for box, index in by_layer.get("Metal1", [])
             if any(box[1] <= d.xMax() and d.xMin() <= box[3] and box[2] <= d.yMax() and d.yMin() <= box[4] for d in drivers)}
    return {box for index, boxes in enumerate(kept) if find(index) in roots for box in boxes}

# A tap's pin on one of its ranked places: notes the cut and returns the pin box and layer.
def place_pin(name, choice):
    clearance, cost, segment, horizontal, along, x, y = choice
    layer_name, sx0, sy0, sx1, sy1 = segment
    pin_half, cut_half = choices[name]["size"]
    cx, cy = choices[name]["centre"]
    print(f"branch {name}: {layer_name} at ({x / 1000:.2f}, {y / 1000:.2f}) um, {clearance / 1000:.2f} um from the nearest pin, "
          f"{(abs(x - cx) + abs(y - cy)) / 1000:.1f} um from the spares{' (far)' if choices[name]['far'] else ''}, "
          + ("joined to the driver at or below its layer" if segment in choices[name]["safe"] else "joined to the driver only above its layer")
          + f"; pin {2 * pin_half / 1000:.1f} um, cut {2 * cut_half / 1000:.2f} um")
    cuts[name] = (segment, horizontal, along - cut_half, along + cut_half)
    box = (along - pin_half, sy0, along + pin_half, sy1) if horizontal else (sx0, along - pin_half, sx1, along + pin_half)
    return box, block.getTech().findLayer(layer_name)

# BRANCHES
# A net that only gained spare inputs keeps its wiring and is held like the others. Its spare
# inputs move to a branch net that ends on a pin drawn on the held wiring where it comes
# nearest, and the branch is added to the net's wiring afterwards. In the scratch database the
# held segment under the pin is cut (CUT_HALF either side of the pin's middle): the pin, 1.6 um
# long (three crossing tracks; over the minimum area of 0.144 um2), or 0.8 um where no held segment
# is long enough, keeps 0.23 um from the held ends (the layers' spacing is 0.21 um), so that the
# router sees no short between the branch and its own net, and a pass ends once its real
# violations are gone. The splice puts the net's wiring back
# whole under the branch.
cuts = {}
choices = {}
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
    segments = []
    others = []
    nodes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                boxes = via_boxes(shape)
                others += boxes
                nodes.append([b for b in boxes if b[0] in level])
            else:
                box = (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                others.append(box)
                nodes.append([box])
                if box[0] in patch_layers:
                    segments.append(box)
    extra = [(layer, x + dx1, y + dy1, x + dx2, y + dy2) for layer, x, y, dx1, dy1, dx2, dy2 in patches.get(name, [])]
    others += extra
    nodes += [[box] for box in extra]
    # Held segments that reach the net's driver (or a diode) through their own layer and those
    # below: a branch pin there adds the spare's gate to a piece that already has a diffusion
    # when that layer is made, so the held wiring counts for nothing in the gate's antenna ratio.
    # (On a segment that joins the driver only higher up, one tap pin reached 213 against 200.)
    drivers = [iterm.getBBox() for iterm in net.getITerms() if iterm not in spares
               and (iterm.isOutputSignal() or iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))]
    safe = set()
    for layer_name in patch_layers:
        safe |= {box for box in reached(nodes, drivers, level[layer_name]) if box[0] == layer_name}
    grid = block.getTech().getManufacturingGrid()
    # the largest pin and stubs that some held segment takes
    for PIN_HALF, CUT_HALF, STUB in SIZES:
        candidates = []
        for segment in segments:
            layer_name, sx0, sy0, sx1, sy1 = segment
            horizontal = sx1 - sx0 > sy1 - sy0
            low, high = (sx0, sx1) if horizontal else (sy0, sy1)
            # points along the segment where the cut leaves STUB of held wire at both ends
            first, last = low + CUT_HALF + STUB, high - CUT_HALF - STUB
            if first > last:
                continue
            nearest = min(max(cx if horizontal else cy, first), last)
            for along in sorted({nearest, *range(first, last + 1, 1000)}):
                along = along // grid * grid
                gap = (along - CUT_HALF, sy0, along + CUT_HALF, sy1) if horizontal else (sx0, along - CUT_HALF, sx1, along + CUT_HALF)
                # no other shape of the net on the layer within spacing of the cut
                if any(o != segment and o[0] == layer_name and o[1] < gap[2] + 220 and o[3] > gap[0] - 220
                       and o[2] < gap[3] + 220 and o[4] > gap[1] - 220 for o in others):
                    continue
                x, y = (along, (sy0 + sy1) // 2) if horizontal else ((sx0 + sx1) // 2, along)
                clearance = min((max(b.xMin() - x, x - b.xMax(), 0) + max(b.yMin() - y, y - b.yMax(), 0) for b in pins), default=10**9)
                candidates.append((clearance, abs(x - cx) + abs(y - cy), segment, horizontal, along, x, y))
        if candidates:
            break
    # Near the spares the pin goes high, where the held neighbours leave the most room. A branch
    # longer than FAR ends low: each of its runs then reaches the held wiring through its own
    # layer and those below, so none hangs on the spare's gate alone while its layer is made (the
    # first release runs' branch of 240 um to a Metal4 pin took a Metal5 jog and broke the ratio).
    far = min((c[1] for c in candidates), default=0) > FAR
    penalty = {"Metal4": 80000, "Metal3": 40000} if far else {"Metal2": 80000, "Metal3": 40000}
    candidates = [(c[0], c[1] + penalty.get(c[2][0], 0), *c[2:]) for c in candidates]
    # ranked: places within REACH of the nearest first (ranked with no such bound, builder 0's
    # word_step branch of A ran 603 um to a segment joined to the driver, and the flop's Q pin then
    # drove 311.8 fF, over its limit of 300 fF), then segments joined to the driver at or below
    # the pin's layer, then by clearance from the cell pins (3, 1.5 and 0.6 um), then by cost
    tiers = (3000, 1500, 600, 0)
    distance = lambda c: abs(c[5] - cx) + abs(c[6] - cy)
    nearest_place = min(distance(c) for c in candidates) if candidates else 0
    ranked = sorted(candidates, key=lambda c: (distance(c) > nearest_place + REACH, c[2] not in safe,
                                               next(i for i, t in enumerate(tiers) if c[0] >= t), c[1]))
    if not ranked:
        raise SystemExit(f"tap {name} has no held segment long enough for a branch pin")
    choices[name] = {"ranked": ranked, "safe": safe, "far": far, "size": (PIN_HALF, CUT_HALF), "centre": (cx, cy)}
    box, layer = place_pin(name, ranked[0])
    routed.add(make_branch(name, spares, layer, box))

# REGISTER PINS# REGISTER PINS
# A register's D pin moves to the patch gate's net. Its release 1.1 via stack stays where it is
# and goes to the new net, held like the others, so the router never reaches the pin again. The
# gate's output joins the top of the stack by a branch.
base = odb.dbDatabase.create()
odb.read_db(base, os.environ["MARGAM_BASE_ODB"])
base_patches = def_patches(os.environ["MARGAM_BASE_DEF"])
stacks = {}
stack_tops = {}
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
    # The stack is held without its top via (and the patches on that via's top layer): the branch
    # pin takes the top via's upper box, so the router sees no short between the branch and the
    # stack. The splice puts the whole stack back (routed.def.stacks).
    top = max(stack, key=lambda v: v[2])
    top_via = block.getTech().findVia(top[2])
    layer = top_via.getTopLayer()
    stack_tops[new_name] = (top, [p for p in stack_patches if p[0] == layer.getName()])
    swire = odb.dbSWire_create(net, "ROUTED")
    for vx, vy, via_name in stack:
        if via_name != top[2]:
            odb.dbSBox_create(swire, block.getTech().findVia(via_name), vx, vy, "NONE")
    for layer_name, px, py, dx1, dy1, dx2, dy2 in stack_patches:
        if layer_name != layer.getName():
            odb.dbSBox_create(swire, block.getTech().findLayer(layer_name), px + dx1, py + dy1, px + dx2, py + dy2, "NONE")
    net.setSpecial()
    box = [b for b in top_via.getBoxes() if b.getTechLayer().getName() == layer.getName()][0]
    spares = [iterm for iterm in net.getITerms() if iterm.getInst().getName().startswith("spare_")]
    routed.discard(new_name)
    routed.add(make_branch(new_name, spares, layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    taps.append(new_name)
    stacks[new_name] = ["{%s {point %d %d} {via %s}}" % (block.getTech().findVia(v[2]).getBottomLayer().getName(), v[0], v[1], v[2])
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
                box = (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                cut = cuts.get(net.getName())
                if cut is not None and cut[0] == box:
                    cut_done.add(net.getName())
                    # a branch pin's segment, held in two pieces either side of the pin
                    segment, horizontal, g0, g1 = cut
                    pieces = [(box[1], box[2], g0, box[4]), (g1, box[2], box[3], box[4])] if horizontal \
                        else [(box[1], box[2], box[3], g0), (box[1], g1, box[3], box[4])]
                else:
                    pieces = [box[1:]]
                for piece_box in pieces:
                    odb.dbSBox_create(swire, shape.getTechLayer(), *piece_box, "NONE")
    for layer, x, y, dx1, dy1, dx2, dy2 in patches.get(net.getName(), []):
        odb.dbSBox_create(swire, block.getTech().findLayer(layer), x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()

held = 0
cut_done = set()
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed or net.getWire() is None:
        continue
    hold(net, patches)
    held += 1
print(f"held nets {held}, patch nets {len(patch)}, branches {len(taps)}, held segments cut {len(cut_done)}")
if cut_done != set(cuts):
    raise SystemExit(f"branch pin segments not found in the held wiring: {sorted(set(cuts) - cut_done)}")

# ROUTE
# At most 30 iterations a pass (the router stops sooner once a pass has no violation left): before
# the held wiring was cut under the branch pins, their shorts kept every pass to its last
# iteration, and each iteration after the 30th cost minutes on those alone.
end_iteration = os.environ.get("MARGAM_DRT_ITERATIONS", "30")
extra = os.environ.get("MARGAM_DRT_ARGS", "")
output = os.environ["MARGAM_ROUTED"]

# The router's range is Metal2 to Metal5 in every pass; the first pass's guides keep it on Metal2
# to MARGAM_TOP_LAYER. The detailed router reads the design only at its first run in a session
# and keeps it (its layer range too): a later pass in this session saw neither the nets held, nor
# the pins moved, nor the Metal5 taken since, and routed a net on the same wiring again. So the
# first pass runs here, and each later one on a database written for it, in a session of its own
# (eco_route_pass.tcl), whose routed database the next pass starts from. A pass that stops with
# an error stops the script (the router writes no report without a violation).
pass_db = []

def route(out):
    global block
    keep_guides()
    open(f"{out}.drc", "w").close()
    if out == output:
        if design.evalTclString(f"catch {{detailed_route -verbose 1 -droute_end_iter {end_iteration} {extra} "
                                f"-output_drc {out}.drc}} margam_error") != "0":
            raise SystemExit(f"detailed_route stopped: {design.evalTclString('set margam_error')}")
        design.evalTclString(f"write_def {out}")
        return
    # The pass reads a DEF and the guides of the nets it routes (the router crashed writing its
    # access points back into a database that an earlier run had written them into).
    if not odb.write_def(block, f"{out}.in.def"):
        raise SystemExit(f"{out}.in.def not written")
    with open(f"{out}.in.guides", "w") as guides:
        for net in block.getNets():
            if net.isSpecial() or not list(net.getGuides()):
                continue
            guides.write(f"{net.getName()}\n(\n")
            for guide in net.getGuides():
                box = guide.getBox()
                guides.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
            guides.write(")\n")
    scripts = os.environ["MARGAM_SCRIPTS"]
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, f"{scripts}/eco_route_pass.tcl"],
                            env=dict(os.environ, MARGAM_PASS_IN=f"{out}.in", MARGAM_PASS_OUT=out,
                                     MARGAM_DRT_ITERATIONS=end_iteration, MARGAM_DRT_ARGS=extra),
                            stdout=open(f"{out}.log", "w"), stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(f"{out}.odb"):
        raise SystemExit(f"pass {out} stopped: see {out}.log")
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{out}.odb")
    block = db.getChip().getBlock()
    if pass_db:
        odb.dbDatabase.destroy(pass_db[0])
    pass_db[:] = [db]
    os.remove(f"{out}.in.def")
    os.remove(f"{out}.odb")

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
    db_tech = block.getTech()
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

# A net over the ratio on Metal4 has a Metal4 run that reaches its driver only through Metal5
# (in the trial routes, long branches took a short Metal5 jog onto or beside their pins). It is
# routed again with Metal5 taken over its guides, which gain Metal3 wherever they have Metal4, so
# that its jogs go below the run. The router ignores a blockage added after its first run, so
# Metal5 is taken by a special net of its own, whose shape the router must keep clear of like any
# held wiring; the net is removed after the pass and never reaches the splice. Returns its name.
def lower(net):
    db_tech = block.getTech()
    metal3 = db_tech.findLayer("Metal3")
    old = list(net.getGuides())
    have = {(g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax()) for g in old}
    x0 = min(g.getBox().xMin() for g in old) - step_x
    y0 = min(g.getBox().yMin() for g in old) - step_y
    x1 = max(g.getBox().xMax() for g in old) + step_x
    y1 = max(g.getBox().yMax() for g in old) + step_y
    added = 0
    for g in old:
        box = g.getBox()
        if g.getLayer().getName() == "Metal4" and ("Metal3", box.xMin(), box.yMin(), box.xMax(), box.yMax()) not in have:
            odb.dbGuide_create(net, metal3, metal3, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), g.isCongested())
            added += 1
    blocker = odb.dbNet_create(block, f"margam_metal5_block_{net.getName()}")
    odb.dbSBox_create(odb.dbSWire_create(blocker, "ROUTED"), db_tech.findLayer("Metal5"), x0, y0, x1, y1, "NONE")
    blocker.setSpecial()
    blocker = blocker.getName()
    print(f"  {net.getName()}: Metal5 taken over ({x0 / 1000:.1f}, {y0 / 1000:.1f}) to ({x1 / 1000:.1f}, {y1 / 1000:.1f}) um, "
          f"{added} Metal3 guide cells added")
    return blocker

# A tap whose branch the router left in a violation (in the trial routes, a pin that the router
# could reach only from beside it) takes the next place in its ranking on another held segment:
# the old cut is closed, the new segment cut, and the pin moved.
def move_pin(name):
    held = block.findNet(name)
    segment, horizontal, g0, g1 = cuts[name]
    used = choices[name].setdefault("used", [segment])
    following = next((c for c in choices[name]["ranked"] if c[2] not in used), None)
    if following is None:
        print(f"  {name}: no other place for its branch pin")
        return
    swires = list(held.getSWires())
    if len(swires) != 1:
        raise SystemExit(f"held net {name} has {len(swires)} special wires")
    swire = swires[0]
    db_tech = block.getTech()
    def pieces(segment, horizontal, g0, g1):
        b = segment
        return [(b[1], b[2], g0, b[4]), (g1, b[2], b[3], b[4])] if horizontal else [(b[1], b[2], b[3], g0), (b[1], g1, b[3], b[4])]
    def boxes_on(layer_name, rects):
        return [w for w in swire.getWires() if not w.isVia() and w.getTechLayer().getName() == layer_name
                and (w.xMin(), w.yMin(), w.xMax(), w.yMax()) in rects]
    closing = boxes_on(segment[0], pieces(segment, horizontal, g0, g1))
    if len(closing) != 2:
        raise SystemExit(f"held net {name}: {len(closing)} pieces of its cut segment found")
    for w in closing:
        odb.dbSBox_destroy(w)
    odb.dbSBox_create(swire, db_tech.findLayer(segment[0]), *segment[1:], "NONE")
    box, layer = place_pin(name, following)
    segment, horizontal, g0, g1 = cuts[name]
    opening = boxes_on(segment[0], [segment[1:]])
    if not opening:
        raise SystemExit(f"held net {name}: new pin segment not in its held wiring")
    odb.dbSBox_destroy(opening[0])
    for piece in pieces(segment, horizontal, g0, g1):
        odb.dbSBox_create(swire, layer, *piece, "NONE")
    used.append(segment)
    # guides on Metal2 to Metal4 over the global-routing cells from the old pin to the new one,
    # which join the branch's guides to the new pin
    branch = block.findNet(name + "_branch")
    old_box = [b for pin in branch.getBTerms()[0].getBPins() for b in pin.getBoxes()][0]
    x0 = min(old_box.xMin(), box[0]) // step_x * step_x
    y0 = min(old_box.yMin(), box[1]) // step_y * step_y
    x1 = (max(old_box.xMax(), box[2]) // step_x + 1) * step_x
    y1 = (max(old_box.yMax(), box[3]) // step_y + 1) * step_y
    for layer_name in ("Metal2", "Metal3", "Metal4"):
        guide_layer = db_tech.findLayer(layer_name)
        odb.dbGuide_create(branch, guide_layer, guide_layer, odb.Rect(x0, y0, x1, y1), False)
    term = branch.getBTerms()[0]
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")

# The router's violations of one pass that stay (see VIOLATIONS below), and the patch nets in them
# that this pass routed.
def router_faults(out):
    reports = []
    for report in open(out + ".drc").read().split("violation type:")[1:]:
        nets = sorted(set(re.findall(r"net:(\S+)", report)))
        if len(nets) == 2 and nets[1] == nets[0] + "_branch":
            continue
        # a shape against a pass's Metal5 blocker, which the splice never sees
        if any(name.startswith("margam_metal5_block_") for name in nets):
            continue
        reports.append(("violation type:" + report, nets))
    names = set()
    for _, nets in reports:
        for name in nets:
            net = block.findNet(name)
            if net is not None and (not net.isSpecial() or name in guides_of):
                names.add(name)
    return reports, names

# The guides of the nets that each pass routes, kept so that a patch net held since an earlier
# pass can be routed again: {net: [(layer, x0, y0, x1, y1), ...]}.
guides_of = {}

def keep_guides():
    for net in block.getNets():
        if not net.isSpecial() and list(net.getGuides()):
            guides_of[net.getName()] = [(g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(),
                                         g.getBox().xMax(), g.getBox().yMax()) for g in net.getGuides()]

restored = set()

# A patch net in a router violation is routed again with its guides on Metal2 to Metal4 in every
# global-routing cell they cover, so that the router has other ways than those of the pass before
# (with the same guides it gave the same wiring and the same violation); a patch net held since an
# earlier pass first loses its held wiring and gets its guides back.
def reopen(net):
    db_tech = block.getTech()
    if net.isSpecial():
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        net.clearGuides()
        for layer_name, x0, y0, x1, y1 in guides_of[net.getName()]:
            layer = db_tech.findLayer(layer_name)
            odb.dbGuide_create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    # A register's branch routed again meets its stack's top via held again, as release 1.1 left
    # it: the branch found no clean way onto the bare pin (in B, beside a held via 0.28 um away),
    # and the router's short between the branch and its own stack is one that the splice joins.
    stack = net.getName()[:-len("_branch")] if net.getName().endswith("_branch") else None
    if stack in stack_tops and stack not in restored:
        (x, y, via_name), top_patches = stack_tops[stack]
        swire = list(block.findNet(stack).getSWires())[0]
        odb.dbSBox_create(swire, db_tech.findVia(via_name), x, y, "NONE")
        for layer_name, px, py, dx1, dy1, dx2, dy2 in top_patches:
            odb.dbSBox_create(swire, db_tech.findLayer(layer_name), px + dx1, py + dy1, px + dx2, py + dy2, "NONE")
        restored.add(stack)
        print(f"  {stack}: top via {via_name} of its stack held again")
    have = {(g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax())
            for g in net.getGuides()}
    cells = {box[1:] for box in have}
    added = 0
    for cell in sorted(cells):
        for layer_name in ("Metal2", "Metal3", "Metal4"):
            if (layer_name, *cell) not in have:
                layer = db_tech.findLayer(layer_name)
                odb.dbGuide_create(net, layer, layer, odb.Rect(*cell), False)
                added += 1
    print(f"  {net.getName()}: routed again, {added} guides added on Metal2 to Metal4")

design.evalTclString("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
route(output)
passes = [output]
for attempt in range(2, 5):
    breaks = antenna_breaks(passes[-1])
    print(f"pass {len(passes)}: patch nets over an antenna ratio {len(breaks)}: "
          + ", ".join(f"{name} ({' '.join(sorted(layers))})" for name, layers in sorted(breaks.items())))
    lowered = sorted(name for name, layers in breaks.items() if "Metal4" in layers)
    liftable = {name: layers for name, layers in breaks.items()
                if name not in lowered and any(layer in lift_to for layer in layers)}
    # A patch net in a violation that the router left is routed again beside the others, held.
    reports, faulty = router_faults(passes[-1])
    retry = sorted(faulty - set(liftable) - set(lowered))
    print(f"pass {len(passes)}: router violations {len(reports)}, patch nets in them routed again: {retry}")
    if not liftable and not retry and not lowered:
        break
    # The other patch nets keep the wiring of this pass, held like the rest.
    routed_patches = def_patches(passes[-1])
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None and net.getName() not in liftable \
                and net.getName() not in retry and net.getName() not in lowered:
            hold(net, routed_patches)
    for name, layers in liftable.items():
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        print(f"  {name}: {lift(net, layers)} guide cells lifted from {' '.join(sorted(layers))}")
    blockers = []
    for name in lowered:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        blockers.append(lower(net))
    # A tap over a ratio whose pin sits on a held segment joined to its driver only above the
    # pin's layer takes the next place in its ranking as well, since the held piece counts too.
    for name in sorted(set(liftable) | set(lowered)):
        tap = name[:-len("_branch")] if name.endswith("_branch") else None
        if tap in choices and cuts[tap][0] not in choices[tap]["safe"]:
            move_pin(tap)
    for name in retry:
        reopen(block.findNet(name))
        if name.endswith("_branch") and name[:-len("_branch")] in choices:
            move_pin(name[:-len("_branch")])
    passes.append(f"{output}.pass{attempt}")
    route(passes[-1])
    for name in blockers:
        odb.dbNet_destroy(block.findNet(name))
    if attempt == 4:
        breaks = antenna_breaks(passes[-1])
        print(f"pass {len(passes)}: patch nets over an antenna ratio {len(breaks)}: {sorted(breaks)}")

# VIOLATIONS
# A short between a net and its own branch (none since the held wiring is cut under the branch
# pins) is one that the splice joins. A violation of an earlier pass on a net routed again later is gone. Every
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
