"""Read-back of the GDS view against the GDS that sign-off passed."""

# Run by KLayout in batch mode, with -rd variables filled: views, top,
# def_file, gds_file, seal_ring, signoff and out.
import hashlib
import json
import os
import re
import sys

import pya

lines = []
differ = []


def agree(ok, text):
    lines.append(f"  {'agrees' if ok else 'DIFFERS'}: {text}")
    if not ok:
        differ.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


view = os.path.join(views, f"{top}.gds")
lines.append(f"gds: {view}")

# Checksums
view_sum = sha256(view)
with open(view + ".sha256") as handle:
    listed = handle.read().split()
agree(listed == [view_sum, f"{top}.gds"], f"checksum file lists {' '.join(listed)}")
source_sum = sha256(gds_file)
agree(view_sum == source_sum, f"sha256 {view_sum} against {gds_file}")
with open(os.path.join(signoff, "report.json")) as handle:
    report = json.load(handle)
signed = [value for key, value in report["inputs"].items() if key.endswith("final.gds")]
agree(signed == [view_sum], f"sign-off read a GDS of sha256 {', '.join(signed) or 'none'} (verdict {report['verdict']})")

# Outline against the DEF
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if match:
            die = pya.Box(*(int(value) for value in match.groups()))
            break
    else:
        die = None
layout = pya.Layout()
layout.read(view)
tops = layout.top_cells()
agree(len(tops) == 1 and tops[0].name == top, f"top cells {', '.join(cell.name for cell in tops)}")
chip = tops[0]
# The DEF is in nanometres, as the layout's database unit is
agree(layout.dbu == 0.001, f"database unit {layout.dbu} um")
agree(die is not None and chip.bbox() == die, f"outline {chip.bbox()} against the DEF's die {die}")

# Seal ring: every shape of the kit's ring for this die, on its own layer.
# The ring lies within 200 um of the die's edge, so only the view's shapes
# that touch that band are gathered, which keeps the metal layers fast.
ring = pya.Layout()
ring.read(seal_ring)
ring_top = ring.top_cell()
band = 200000
edge = chip.bbox()
strips = [pya.Box(edge.left, edge.bottom, edge.right, edge.bottom + band),
          pya.Box(edge.left, edge.top - band, edge.right, edge.top),
          pya.Box(edge.left, edge.bottom, edge.left + band, edge.top),
          pya.Box(edge.right - band, edge.bottom, edge.right, edge.top)]
missing = []
checked = 0
for index in ring.layer_indexes():
    info = ring.get_info(index)
    wanted = pya.Region(ring_top.begin_shapes_rec(index))
    if wanted.area() == 0:
        continue
    checked += 1
    found = layout.find_layer(info.layer, info.datatype)
    have = pya.Region()
    if found is not None:
        for strip in strips:
            have += pya.Region(pya.RecursiveShapeIterator(layout, chip, found, strip, False))
    if (wanted - have).area() > 0:
        missing.append(str(info))
agree(checked > 0 and not missing,
      f"seal ring of {seal_ring}: {checked} layers, not in the view: {', '.join(missing) or 'none'}")

# Fill, on the kit's filler datatype of each layer
fill_layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
counts = {}
for name, number in fill_layers.items():
    found = layout.find_layer(number, 22)
    counts[name] = chip.shapes(found).size() if found is not None else 0
for name, count in counts.items():
    agree(count > 0, f"{name} fill ({fill_layers[name]}/22): {count} shapes")

lines.append("  not compared: cell placements of the GDS against the DEF, which sign-off's LVS covers")
lines.append(f"gds: {'FAIL' if differ else 'pass'}")
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if differ else 0)
