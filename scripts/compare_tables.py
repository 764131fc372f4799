#!/usr/bin/env python3
"""Per-port, output and clock tables of a metal-only change, line by line against its start layout's."""

import argparse
import difflib
import sys
from pathlib import Path

TABLES = [f"{kind}_{corner}.txt" for kind in ("port_skew", "output_table", "clock_tree") for corner in ("slow", "typ", "fast")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="tables folder of the start layout")
    parser.add_argument("--tables", required=True, help="tables folder of the changed layout")
    arguments = parser.parse_args()

    differing = []
    missing = []
    for name in TABLES:
        reference = Path(arguments.reference) / name
        table = Path(arguments.tables) / name
        if not reference.is_file() or not table.is_file():
            missing.append(name)
            continue
        old = reference.read_text().splitlines()
        new = table.read_text().splitlines()
        if len(old) < 5:
            missing.append(f"{name} (only {len(old)} lines)")
            continue
        if old != new:
            differing.append(name)
            print(f"{name}:")
            for line in difflib.unified_diff(old, new, str(reference), str(table), lineterm="", n=0):
                print(f"  {line}")
        else:
            print(f"{name}: {len(old)} lines equal")

    if missing:
        print("tables missing: " + ", ".join(missing))
    verdict = "PASS" if not differing and not missing else "FAIL"
    print(f"tables unchanged: {verdict}, {len(TABLES) - len(differing) - len(missing)} of {len(TABLES)} equal")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
