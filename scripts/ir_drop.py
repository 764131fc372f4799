#!/usr/bin/env python3
"""Static IR drop of each supply rail, from a sign-off report, against the specification's limit."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="drop as a share of the supply, in percent")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir_drop: cannot read {args.report}: {error}")

    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit("ir_drop: the report has no ir items, so the drop was not measured")

    # one item per rail; its text carries the drop in percent
    rows = []
    for item in check["items"]:
        text = item.get("text", "")
        match = re.match(r"\s*([0-9.]+)\s*%", text)
        if not match:
            sys.exit(f"ir_drop: no percentage in the item {item.get('name')!r}: {text!r}")
        rows.append((item.get("name", "?"), float(match[1]), text))

    failed = 0
    print(f"{'rail':24} {'drop %':>8} {'limit %':>8}  result")
    for name, drop, text in rows:
        result = "pass" if drop <= args.limit else "FAIL"
        failed += result == "FAIL"
        print(f"{name:24} {drop:8.3f} {args.limit:8.3f}  {result}   ({text})")
    print(f"ir_drop: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
