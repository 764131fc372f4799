#!/usr/bin/env python3
"""Space beside a wide TopMetal2 line, on the final GDS.

The kit's recommended rule TM2.bR asks for at least 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where the parallel run is more than 50.0 um.
The sign-off DRC leaves the kit's recommended rules out, so this check reads
the rule on the streamed layout itself:

- TopMetal2 drawing shapes (134/0) of the top cell are merged, leaving out
  polygons that touch the seal ring's EdgeSeal layer (39/0); an inductor
  marker (IND, 27/0), inside which the rule does not apply, is not handled
  and stops the check.
- The wide parts are what survives an opening by the width: shrink by half of
  5.0 um on each side, then grow back, so a line of exactly 5.0 um is not
  wide.
- Every pair of facing edges less than 5.0 um apart, with one edge on a wide
  part (projection metric, no shielding), gives the gap between them as a
  marker. Markers are merged, and a marker is a miss when it is longer than
  50.0 um along its run.

Prints each miss with its center in um, and a last line with the count.
Exit 0 with no miss, 1 with a miss, 2 when the check cannot run.
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"error: the layout database module is missing: {error}")
    sys.exit(2)

TOP_METAL2 = (134, 0)
EDGE_SEAL = (39, 0)
INDUCTOR = (27, 0)


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="evb_chip")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
    parser.add_argument("--run", type=float, default=50.0, help="the rule holds over a run longer than this, um")
    parser.add_argument("--report", help="file for the list of misses")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"error: cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.cell)
    if top is None:
        print(f"error: no cell {args.cell} in {args.gds}")
        return 2
    dbu = layout.dbu

    metal = region(layout, top, TOP_METAL2)
    if metal.is_empty():
        print(f"error: no TopMetal2 shapes ({TOP_METAL2[0]}/{TOP_METAL2[1]}) in {args.cell}")
        return 2
    inductor = region(layout, top, INDUCTOR)
    if not inductor.is_empty():
        print(f"error: {inductor.count()} inductor marker shapes; the check does not handle IND regions")
        return 2
    seal = region(layout, top, EDGE_SEAL)
    checked = metal.outside(seal) if not seal.is_empty() else metal
    left_out = metal.count() - checked.count()

    half = round(args.width / 2 / dbu)
    wide = checked.sized(-half).sized(half)
    space = round(args.space / dbu)
    pairs = checked.separation_check(wide, space, False, db.Metrics.Projection, None, None, None, False)
    markers = db.Region()
    for pair in pairs.each():
        gap = pair.polygon(0)
        if gap.area() > 0:
            markers.insert(gap)
    markers.merge()

    # a marker longer than the run along x or along y
    reach = round(args.run / 2 / dbu)
    misses = []
    for marker in markers.each():
        one = db.Region(marker)
        if not one.sized(-reach, 0, 2).is_empty() or not one.sized(0, -reach, 2).is_empty():
            box = marker.bbox()
            misses.append((box.center().x * dbu, box.center().y * dbu, box.width() * dbu, box.height() * dbu))

    lines = [f"{args.gds}, cell {args.cell}: {checked.count()} TopMetal2 polygons checked, "
             f"{left_out} on the seal ring left out, {wide.count()} wide parts, {markers.count()} gaps under "
             f"{args.space:g} um beside a wide part"]
    for x, y, w, h in sorted(misses):
        lines.append(f"TM2.bR miss at ({x:.2f}, {y:.2f}): gap {w:.2f} x {h:.2f} um")
    lines.append(f"TM2.bR: {len(misses)} misses (space {args.space:g} um beside a line wider than "
                 f"{args.width:g} um over a run of more than {args.run:g} um)")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
