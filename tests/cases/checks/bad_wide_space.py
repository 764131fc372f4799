#!/usr/bin/env python3
"""The wide-line space check (scripts/wide_space.py) run on small drawn layouts.

Each layout holds TopMetal2 (134/0) rectangles in a cell named evb_chip. The
check must pass the layouts that keep the rule, or that the rule does not
reach, and find exactly the misses drawn in the others, at their places. A
layout it cannot judge must stop it with exit 2.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[3]


def draw(path, boxes, layer=(134, 0)):
    """boxes in um: (x0, y0, x1, y1)"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("evb_chip")
    index = layout.layer(*layer)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))


def two_lines(gap, width_a, width_b, run, offset=0.0):
    """a horizontal line of width_a with a second one of width_b above it,
    gap um apart, the second one run um long and shifted by offset"""
    return [(0.0, 0.0, 200.0, width_a), (offset, width_a + gap, offset + run, width_a + gap + width_b)]


# (label, boxes, layer, expected exit, expected miss centers)
CASES = [
    ("two 10 um lines 4 um apart over 200 um", two_lines(4.0, 10.0, 10.0, 200.0), (134, 0), 1, [(100.0, 12.0)]),
    ("a 6 um line beside a 2 um line 4.5 um apart over 60 um", two_lines(4.5, 6.0, 2.0, 60.0, 20.0), (134, 0),
     1, [(50.0, 8.25)]),
    ("a 10 um line beside a 2 um line 4 um apart over 50.1 um", two_lines(4.0, 10.0, 2.0, 50.1), (134, 0), 1,
     [(25.05, 12.0)]),
    ("upright lines: a 20 um line beside a 6 um line 2 um apart over 150 um",
     [(0.0, 0.0, 20.0, 300.0), (22.0, 100.0, 28.0, 250.0)], (134, 0), 1, [(21.0, 175.0)]),
    ("two 10 um lines 5 um apart over 200 um", two_lines(5.0, 10.0, 10.0, 200.0), (134, 0), 0, []),
    ("a 10 um line beside a 2 um line 4 um apart over exactly 50 um", two_lines(4.0, 10.0, 2.0, 50.0), (134, 0),
     0, []),
    ("two 3.33 um lines 4.26 um apart over 62 um", two_lines(4.26, 3.33, 3.33, 62.0), (134, 0), 0, []),
    ("a 5.0 um line, not wider than 5 um, beside a 2 um line 4 um apart over 100 um",
     two_lines(4.0, 5.0, 2.0, 100.0), (134, 0), 0, []),
    ("no TopMetal2 shapes (lines on TopMetal1)", two_lines(4.0, 10.0, 10.0, 200.0), (126, 0), 2, []),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/checks/bad_wide_space"), help="scratch folder")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    wrong = []
    for number, (label, boxes, layer, expected, centers) in enumerate(CASES):
        gds = work / f"case{number}.gds"
        draw(gds, boxes, layer)
        result = subprocess.run([sys.executable, str(ROOT / "scripts/wide_space.py"), "--gds", str(gds)],
                                capture_output=True, text=True)
        found = [(float(x), float(y)) for x, y in
                 re.findall(r"^TM2\.bR miss at \(([-0-9.]+), ([-0-9.]+)\)", result.stdout, re.M)]
        counted = re.search(r"^TM2\.bR: (\d+) misses", result.stdout, re.M)
        right = result.returncode == expected
        if expected != 2:
            right = right and counted is not None and int(counted.group(1)) == len(centers)
            right = right and len(found) == len(centers) and all(
                abs(x - cx) < 0.01 and abs(y - cy) < 0.01 for (x, y), (cx, cy) in zip(sorted(found), sorted(centers)))
        print(f"bad_wide_space: {label}: exit {result.returncode}, misses {found}: "
              f"{'as expected' if right else 'WRONG'}")
        if not right:
            print(result.stdout + result.stderr)
            wrong.append(label)
    if wrong:
        print(f"bad_wide_space: FAIL, wrong on: {', '.join(wrong)}")
        return 1
    print(f"bad_wide_space: PASS, {len(CASES)} layouts judged as drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
