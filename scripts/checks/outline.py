import sys

import klayout.db as db

# Every shape of the GDS, on any layer and in the macros too, must lie inside the die. For
# revision B this is the statement that nothing of the block reaches into the south strip.
gds_file = sys.argv[1]
die_width, die_height = float(sys.argv[2]), float(sys.argv[3])
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL outline: {gds_file} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()
if box.empty():
    sys.exit(f"FAIL outline: {gds_file} is empty")

# LAYERS REACHING OUTSIDE THE DIE
# A layer's bounding box over the whole hierarchy is inside the die exactly when all its shapes
# are, so no shape needs to be visited.
die = db.DBox(0.0, 0.0, die_width, die_height)
outside = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer_box = top.dbbox(index)
    if layer_box.empty():
        continue
    if not die.contains(layer_box.p1) or not die.contains(layer_box.p2):
        outside[f"{info.layer}/{info.datatype}"] = layer_box

print(f"{gds_file}: top cell {top.name}, shapes from ({box.left:.2f}, {box.bottom:.2f}) "
      f"to ({box.right:.2f}, {box.top:.2f}) um, die {die_width:.2f} x {die_height:.2f} um")
if outside:
    listed = "; ".join(f"{key} from ({reach.left:.2f}, {reach.bottom:.2f}) to "
                       f"({reach.right:.2f}, {reach.top:.2f})" for key, reach in sorted(outside.items()))
    sys.exit(f"FAIL outline: {len(outside)} layers reach outside the die ({listed})")
print("PASS outline: every shape on every layer lies inside the die")
