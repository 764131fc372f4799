#!/usr/bin/env python3
"""Copies of a changed layout's tables with one figure changed, or one table missing, and the table comparison run on them."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build/checks/bad_tables"


def compare(reference, tables):
    return subprocess.run([sys.executable, str(ROOT / "scripts/compare_tables.py"), "--reference", str(reference),
                           "--tables", str(tables)], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tables", required=True)
    arguments = parser.parse_args()
    missed = []
    for kind in ("port_skew_slow.txt", "clock_tree_fast.txt", "output_table_typ.txt"):
        shutil.rmtree(OUT, ignore_errors=True)
        shutil.copytree(arguments.tables, OUT)
        path = OUT / kind
        text = path.read_text()
        changed = re.sub(r"(\d+\.\d)(\d\d)(?=\s)", lambda match: match[1] + f"{(int(match[2]) + 1) % 100:02d}", text, count=1)
        if changed == text:
            sys.exit(f"bad_tables: no figure to change in {kind}")
        path.write_text(changed)
        caught = compare(arguments.reference, OUT).returncode != 0
        print(f"{kind} with one figure 1 ps off: {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(kind)
    shutil.rmtree(OUT, ignore_errors=True)
    shutil.copytree(arguments.tables, OUT)
    (OUT / "clock_tree_slow.txt").unlink()
    caught = compare(arguments.reference, OUT).returncode != 0
    print(f"clock_tree_slow.txt missing: {'caught' if caught else 'MISSED'}")
    if not caught:
        missed.append("missing table")
    shutil.rmtree(OUT, ignore_errors=True)
    print("bad_tables: " + ("FAIL, missed " + ", ".join(missed) if missed else "PASS, every change was caught"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
