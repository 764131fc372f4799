"""Metal fill of the kit's filler script, moved into the top cell as plain shapes."""

# Run by KLayout in batch mode, with -rd variables filled (the filler's
# output) and out. The filler places its squares as instances of its own
# cells, while sign-off takes extra shapes only in the top cell, so the
# instances are flattened and the fill cells removed.
import sys

import pya

layout = pya.Layout()
layout.read(filled)
top = layout.top_cell()

fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
if not fill_cells:
    print("fill: the filler placed no fill")
    sys.exit(1)

count = 0
for index in layout.layer_indexes():
    walk = top.begin_shapes_rec(index)
    walk.unselect_all_cells()
    walk.select_cells(fill_cells)
    target = top.shapes(index)
    while not walk.at_end():
        if walk.cell_index() in fill_cells:
            target.insert(walk.shape(), walk.trans())
            count += 1
        walk.next()

for index in fill_cells:
    layout.delete_cell(index)

layout.write(out)
print(f"fill: wrote {out}, {count} fill shapes in {top.name}")
