import sys

import klayout.db as db

# Damaged copies of a final GDS for the mask comparison. "poly" adds a 0.13 x 1 um GatPoly box
# in the middle of the die; "moved" moves the first placement of a logic cell in the top cell
# east by one site (0.48 um).
source_file, damaged_file, damage = sys.argv[1:4]
layout = db.Layout()
layout.read(source_file)
top = layout.top_cell()
if damage == "poly":
    centre = top.bbox().center()
    box = db.DBox(0, 0, 0.13, 1.0).moved(centre.x * layout.dbu, centre.y * layout.dbu)
    top.shapes(layout.layer(5, 0)).insert(box)
    print(f"GatPoly 5/0 box added at {box}")
elif damage == "moved":
    instance = next(instance for instance in top.each_inst()
                    if instance.cell.name.startswith("sg13g2_")
                    and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")))
    before = str(instance.trans)
    instance.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
    print(f"{instance.cell.name} at {before} moved to {instance.trans}")
else:
    sys.exit(f"unknown damage {damage}")
layout.write(damaged_file)
