import collections
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

base_file, eco_file, layer_properties = sys.argv[1:4]
threads = int(sys.argv[4]) if len(sys.argv) > 4 else 4
start = time.time()

# Metal and via layers in the order of the masks. Every other layer lies below Metal1 or is a
# marker, and must be equal.
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# LAYER NAMES
names = {}
for entry in ElementTree.parse(layer_properties).iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
wiring_numbers = {}
for (layer, datatype), name in names.items():
    if name.split(".")[0] in WIRING:
        wiring_numbers[layer] = name.split(".")[0]
if sorted(set(wiring_numbers.values()), key=WIRING.index) != WIRING:
    sys.exit(f"FAIL masks: {layer_properties} does not name every metal and via layer")


def label(key):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


# READ
layouts = {}
for side, file_name in (("base", base_file), ("eco", eco_file)):
    layout = db.Layout()
    try:
        layout.read(file_name)
    except RuntimeError as error:
        sys.exit(f"FAIL masks: {file_name} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL masks: {file_name} has {len(tops)} top cells")
    layouts[side] = layout
    print(f"{side} {file_name}: top cell {tops[0].name}, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers")
base, eco = layouts["base"], layouts["eco"]
if base.top_cell().name != eco.top_cell().name or base.dbu != eco.dbu:
    sys.exit("FAIL masks: the two files differ in top cell or database unit")

keys = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if index is None else index


# COMPARISON
# Polygons are compared by a hierarchical XOR, texts as flat sets of string and position.
store = db.DeepShapeStore()
store.threads = threads


def texts(layout, index):
    found = collections.Counter()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def compare(key):
    base_index, eco_index = layer_index(base, key), layer_index(eco, key)
    base_region = db.Region(base.top_cell().begin_shapes_rec(base_index), store)
    eco_region = db.Region(eco.top_cell().begin_shapes_rec(eco_index), store)
    polygons = (base_region ^ eco_region).count()
    base_texts, eco_texts = texts(base, base_index), texts(eco, eco_index)
    labels = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    return polygons, labels


def verdict(polygons, labels):
    if not polygons and not labels:
        return "equal"
    return f"differs: {polygons} polygons in the XOR, {labels} texts apart"


base_keys = sorted(key for key in keys if key[0] not in wiring_numbers)
wiring_keys = sorted((key for key in keys if key[0] in wiring_numbers),
                     key=lambda key: (WIRING.index(wiring_numbers[key[0]]), key[1]))

faults = []
print("layers below Metal1 and markers:")
for key in base_keys:
    polygons, labels = compare(key)
    print(f"  {label(key)}: {verdict(polygons, labels)}")
    if polygons or labels:
        faults.append(f"{label(key)} differs")

changed = []
print("metal and via layers, in mask order:")
for key in wiring_keys:
    polygons, labels = compare(key)
    print(f"  {label(key)}: {verdict(polygons, labels)}")
    if polygons or labels:
        changed.append(key)

# PLACEMENTS
# Every instance in the top cell of a cell that draws on a layer below Metal1 (standard cells,
# fill and macros), by cell name, orientation and position. Via cells hold wiring only and are
# covered by the metal and via layers.
def placements(layout):
    drawn = [layout.find_layer(key[0], key[1]) for key in base_keys]
    drawn = [index for index in drawn if index is not None]
    devices = set()
    for cell in layout.each_cell():
        if any(not cell.bbox(index).empty() for index in drawn):
            devices.add(cell.cell_index())
    found = collections.Counter()
    for instance in layout.top_cell().each_inst():
        if instance.cell_index in devices:
            array = instance.cell_inst
            found[(instance.cell.name, str(array.trans), array.na, array.nb, str(array.a), str(array.b))] += 1
    return found


base_places, eco_places = placements(base), placements(eco)
missing, added = base_places - eco_places, eco_places - base_places
for title, group in (("only in the base", missing), ("only in the ECO", added)):
    for place in sorted(group)[:10]:
        print(f"  placement {title}: {place[0]} {place[1]}")
if missing or added:
    faults.append(f"{sum(missing.values())} of {sum(base_places.values())} cell placements moved or removed, "
                  f"{sum(added.values())} new")
print(f"placements: {sum(base_places.values())} cells in the base, {sum(eco_places.values())} in the ECO")

masks = sorted({wiring_numbers[key[0]] for key in changed}, key=WIRING.index)
seconds = time.time() - start
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
print(f"metal and via layers that differ, in mask order: "
      f"{', '.join(label(key) for key in changed) if changed else 'none'}")
print(f"masks to make again: {', '.join(masks) if masks else 'none'}")
print(f"compared in {seconds:.0f} s at {threads} threads, peak memory {memory:.0f} MB")
if faults:
    sys.exit(f"FAIL masks: {'; '.join(faults)}")
print(f"PASS masks: {len(base_keys)} layers below Metal1 and markers equal by XOR, "
      f"{sum(base_places.values())} cell placements equal")
