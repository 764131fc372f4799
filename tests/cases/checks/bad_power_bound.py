#!/usr/bin/env python3
"""The power bound check run on a split with bounds set just below its figures, and on damaged copies."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def bound(split, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts/power_bound.py"), str(split), *options],
                          capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--split", required=True, help="a power split written by scripts/power_split.py")
    parser.add_argument("--unit", default="merger")
    parser.add_argument("--work", default=str(ROOT / "build/checks/bad_power_bound"), help="scratch folder")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    split = Path(arguments.split)
    text = split.read_text()

    core = float(re.search(r"core\s+([0-9.]+)\s+mW", " ".join(text.split())).group(1))
    unit = float(re.search(rf"^{re.escape(arguments.unit)}\s+\d+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)", text, re.M).group(1))
    loose = [f"--core-max={core + 1.0}", f"--unit-below={arguments.unit}={unit + 1.0}"]
    intact = bound(split, *loose)
    if intact.returncode != 0:
        print(intact.stdout + intact.stderr)
        print("bad_power_bound: FAIL, the check fails on the intact split with loose bounds")
        return 1

    cut = work / "cut.txt"
    cut.write_text(text[:text.index("By unit")])
    garbled = work / "garbled.txt"
    garbled.write_text(re.sub(rf"^({re.escape(arguments.unit)}\s+\d+\s+[0-9.]+\s+[0-9.]+\s+)[0-9.]+", r"\1x.yz",
                              text, flags=re.M))
    cases = [
        ("core bound 0.001 mW below the figure", split, [f"--core-max={core - 0.001}", loose[1]]),
        (f"{arguments.unit} bound equal to the figure", split, [loose[0], f"--unit-below={arguments.unit}={unit}"]),
        ("split without the by-unit table", cut, loose),
        (f"{arguments.unit}'s figure unreadable", garbled, loose),
        ("missing split", work / "absent.txt", loose),
        ("unit not in the table", split, [loose[0], "--unit-below=no such unit=1"]),
    ]
    missed = []
    for label, path, options in cases:
        result = bound(path, *options)
        verdict = "fails as it should" if result.returncode != 0 else "PASSES"
        print(f"bad_power_bound: {label}: {verdict}")
        if result.returncode == 0:
            missed.append(label)
    if missed:
        print(f"bad_power_bound: FAIL, the check passed on: {', '.join(missed)}")
        return 1
    print(f"bad_power_bound: PASS, the check failed on all {len(cases)} bad inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
