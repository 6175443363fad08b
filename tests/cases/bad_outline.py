import sys

import klayout.db as db

# A damaged copy of the final GDS for the outline check: a 4 um TopMetal1 strap 40 um long,
# 10 um below the south die edge, where revision B's strip would be.
source_file, damaged_file = sys.argv[1:3]
layout = db.Layout()
layout.read(source_file)
top = layout.top_cells()[0]
layer = layout.layer(126, 0)
top.shapes(layer).insert(db.DBox(100.0, -14.0, 140.0, -10.0))
layout.write(damaged_file)
print(f"one TopMetal1 box added below the die of {top.name}")
