#!/usr/bin/env python3
"""Core power and unit power of a power split against upper bounds."""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"Total\s+([0-9.]+)\s+mW,\s+pads\s+([0-9.]+)\s+mW,\s+core\s+([0-9.]+)\s+mW")
UNIT_CAPTION = "By unit (share of the core)"


def fail(message):
    sys.exit(f"power_bound: FAIL: {message}")


def unit_table(lines):
    """Rows of the by-unit table as name -> total mW."""
    try:
        start = lines.index(UNIT_CAPTION)
    except ValueError:
        fail(f"no table '{UNIT_CAPTION}'")
    rules = [index for index in range(start, len(lines)) if lines[index].startswith("=")]
    if len(rules) < 3:
        fail("the by-unit table is cut short")
    rows = {}
    for line in lines[rules[1] + 1:rules[2]]:
        match = re.match(r"^(\S.*?)\s{2,}(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+(?: %)?)$", line)
        if not match:
            fail(f"unparsed line in the by-unit table: {line!r}")
        rows[match.group(1)] = float(match.group(5))
    if not rows:
        fail("the by-unit table is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("split", help="output of scripts/power_split.py")
    parser.add_argument("--core-max", type=float, required=True, help="bound on the core power, mW (at most)")
    parser.add_argument("--unit-below", action="append", default=[], metavar="UNIT=MW",
                        help="a unit's power must be below this, mW (repeatable)")
    arguments = parser.parse_args()

    path = Path(arguments.split)
    if not path.is_file():
        fail(f"missing split {path}")
    text = path.read_text()
    lines = text.splitlines()
    summary = SUMMARY.search(" ".join(text.split()))
    if not summary:
        fail(f"no total, pad and core figures in {path}")
    total, pads, core = (float(value) for value in summary.groups())
    if abs(total - pads - core) > 0.0015:
        fail(f"core {core:.3f} mW is not total {total:.3f} minus pads {pads:.3f} mW")
    units = unit_table(lines)

    results = [("core", core, arguments.core_max, "at most", core <= arguments.core_max)]
    for item in arguments.unit_below:
        name, _, value = item.rpartition("=")
        if not name or not value:
            fail(f"bad --unit-below {item!r}")
        if name not in units:
            fail(f"no unit '{name}' in the by-unit table")
        bound = float(value)
        results.append((name, units[name], bound, "below", units[name] < bound))

    print(f"power_bound: {path}")
    for name, figure, bound, relation, met in results:
        print(f"  {name:<10} {figure:8.3f} mW, {relation} {bound:.3f} mW: {'met' if met else 'MISSED'}")
    if all(met for *_, met in results):
        print("power_bound: PASS")
        return 0
    print("power_bound: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
