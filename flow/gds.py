"""GDS of the routed chip: its DEF, with the kit's cell, pad and SRAM layouts."""

# Run by KLayout in batch mode, with the arguments given as -rd variables:
# def_file, out, lefs, gds, layer_map (the kit's map of LEF and DEF layers)
# and seal_ring (the kit's seal ring for this die, as its own GDS).
import re
import sys

import pya

# The kit's SRAM layouts hold empty bit-cell placeholders
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")

# Cell layouts, one layout each, for the DEF reader to take its macros from
cell_layouts = []
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with the LEF views named here, not those beside the DEF, so that no
# via is lost when the DEF lies in another folder
config = pya.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
config.produce_fills = True
options = pya.LoadLayoutOptions()
options.lefdef_config = config

chip = pya.Layout()
chip.read(def_file, options)
top = chip.top_cell()

# Seal ring, flattened into the top cell, which is the only place where
# sign-off takes shapes that the database does not hold
ring = pya.Layout()
ring.read(seal_ring)
ring_top = ring.top_cell()
if ring_top.bbox() != top.bbox():
    print(f"gds: the seal ring spans {ring_top.bbox()}, the die {top.bbox()}")
    sys.exit(1)
for index in ring.layer_indexes():
    target = top.shapes(chip.layer(ring.get_info(index)))
    walk = ring_top.begin_shapes_rec(index)
    while not walk.at_end():
        target.insert(walk.shape(), walk.trans())
        walk.next()

# Every cell placed in the chip must have come with a layout
empty = sorted({chip.cell(index).name for index in top.called_cells()
                if chip.cell(index).is_empty() and not ALLOWED_EMPTY.fullmatch(chip.cell(index).name)})
if empty:
    print(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:20])}")
    sys.exit(1)

# No date records, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
chip.write(out, save)
print(f"gds: wrote {out}, top cell {top.name}, {len(list(top.each_inst()))} instances")
