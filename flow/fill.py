"""Fill of the chip: the kit's metal fill, our Activ and GatPoly fill, and metal fill in the gaps."""

# Run by KLayout in batch mode, with -rd variables filled (the kit filler's
# output) and out. Sign-off takes extra shapes only in the top cell, so every
# fill cell is flattened into it and removed.
import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(filled)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def top_region(layer, datatype):
    return pya.Region(top.shapes(layout.layer(layer, datatype)))


def chip_region(layer, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


kit_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")}
if not kit_cells:
    print("fill: the kit's filler placed no fill")
    sys.exit(1)

# Fill area inside the seal ring, as the kit's filler takes it
seal = top_region(39, 0)
inside = seal.holes()
if inside.is_empty():
    print("fill: no seal ring (EdgeSeal) in the top cell")
    sys.exit(1)

# Cell outlines
# Every placed cell is kept clear of device layers, fillers, pads and bond
# pads included. The DEF reader's via cells hold only metal and cuts, so they
# are left out.
outlines = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if instance.cell_index in kit_cells or name.startswith("VIA"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()

# Activ and GatPoly keep-out
# Cell outlines and the top cell's own front-end shapes (the seal ring) are
# sized by 1.1 um, the largest of AFil.c, AFil.d, GFil.d and GFil.e.
front_end = pya.Region()
for layer, datatype in [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0),
                        (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]:
    front_end += top_region(layer, datatype)
device_free = inside - (outlines + front_end).sized(um(1.1))

# Activ and GatPoly tile
# A 3.4 um Activ square (the kit's) under a GatPoly bar on a 4.8 um pitch.
# The bar is 1.8 um wide, against the kit's 1.4, so that the fill lifts
# GatPoly clear of its 15% global minimum. It overhangs the square by 0.25 um
# (GFil.j), and neighbours keep 1.4 um of Activ and 0.9 um of GatPoly space.
pitch = 4.8
tile = layout.create_cell("EVB_ACTIV_FILL_CELL")
tile.shapes(layout.layer(1, 22)).insert(pya.DBox(0.7, 0.7, 4.1, 4.1))
tile.shapes(layout.layer(5, 22)).insert(pya.DBox(0.45, 1.5, 4.35, 3.3))
top.fill_region(device_free, tile.cell_index(), pya.DBox(0, 0, pitch, pitch).to_itype(dbu),
                pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)), pya.Point(0, 0))
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"fill: {tiles} Activ and GatPoly tiles, {time.time() - start:.0f} s")
if not tiles:
    print("fill: no Activ and GatPoly tile fits")
    sys.exit(1)

# Metal fill in the gaps
# The kit's filler needs a clear square of about 2 um and leaves the routed
# logic nearly empty (Metal2 at 14% in an 800 um window). Here the free space
# at 0.42 um from every wire (MnFil.c) is cut on a 5 um grid with 0.42 um
# gaps (MnFil.b) and opened to 1 um width (MnFil.a1), and only where no kit
# fill lies within 2 um, so that the open areas stay at the kit's density.
grid = pya.Region()
box = inside.bbox()
x = box.left - box.left % um(5.0)
while x < box.right:
    y = box.bottom - box.bottom % um(5.0)
    while y < box.top:
        grid.insert(pya.Box(x, y, x + um(4.58), y + um(4.58)))
        y += um(5.0)
    x += um(5.0)

blocked = chip_region(160, 0) + chip_region(26, 0).sized(um(1.0))
added = 0
for layer in (8, 10, 30, 50, 67):
    wires = chip_region(layer, 0) + chip_region(layer, 2)
    kit = chip_region(layer, 22)
    free = inside - wires.sized(um(0.42)) - kit.sized(um(2.0)) - blocked
    free -= chip_region(layer, 23) + chip_region(layer, 24)
    cut = free & grid
    pieces = cut.sized(-um(0.5)).sized(um(0.5)) & cut

    # The opening can leave a neck or a sliver at a clipped corner, and a
    # piece cut by a sized 45 degree edge (corner pads) lies off the 5 nm
    # grid, so such pieces are dropped.
    count_before = pieces.count()
    pieces = pieces.rectilinear()
    bad = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
    bad += pieces.grid_check(um(0.005), um(0.005)).polygons(1)
    if not bad.is_empty():
        pieces = pieces.not_interacting(bad)
    dropped = count_before - pieces.count()

    close = (wires + kit).separation_check(pieces, um(0.42)).edges()
    if not close.is_empty():
        print(f"fill: layer {layer}, {close.count()} edges too close to metal")
        sys.exit(1)
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    added += pieces.count()
    print(f"fill: layer {layer}, {pieces.count()} gap pieces ({dropped} dropped), {time.time() - start:.0f} s")

# Flatten the fill cells
fill_cells = kit_cells | {tile.cell_index()}
count = 0
for index in layout.layer_indexes():
    walk = top.begin_shapes_rec(index)
    walk.unselect_all_cells()
    walk.select_cells(sorted(fill_cells))
    target = top.shapes(index)
    while not walk.at_end():
        if walk.cell_index() in fill_cells:
            target.insert(walk.shape(), walk.trans())
            count += 1
        walk.next()

for index in sorted(fill_cells):
    layout.delete_cell(index)

# No date records, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"fill: wrote {out}, {count + added} fill shapes in {top.name}, {time.time() - start:.0f} s")
