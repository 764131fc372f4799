#!/usr/bin/env python3
"""Copies of a sign-off run's power reports with the report removed, emptied or cut, and the power split run on them."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def split(folder, netlist):
    return subprocess.run([sys.executable, str(ROOT / "scripts/power_split.py"), str(folder), str(netlist)],
                          capture_output=True, text=True)


def fresh_copy(source, work):
    shutil.rmtree(work, ignore_errors=True)
    (work / "power").mkdir(parents=True)
    for name in ("report.json", "power/instances.tsv", "power/power.tcl"):
        shutil.copy(source / name, work / name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off folder whose power check ran")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks/bad_power_split"), help="scratch folder, emptied first")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    source = Path(arguments.signoff)

    fresh_copy(source, work)
    intact = split(work, arguments.netlist)
    if intact.returncode != 0:
        print(intact.stdout + intact.stderr)
        print("bad_power_split: FAIL, the split fails on the intact copy")
        return 1

    def removed_report():
        (work / "report.json").unlink()

    def empty_report():
        (work / "report.json").write_text("")

    def empty_table():
        (work / "power/instances.tsv").write_text("")

    def cut_line():
        path = work / "power/instances.tsv"
        lines = path.read_text().splitlines(keepends=True)
        lines[len(lines) // 2] = lines[len(lines) // 2].rsplit("\t", 1)[0] + "\n"
        path.write_text("".join(lines))

    missed = []
    for label, damage in (("report.json removed", removed_report), ("report.json empty", empty_report),
                          ("instances.tsv empty", empty_table), ("one line of instances.tsv cut short", cut_line)):
        fresh_copy(source, work)
        damage()
        result = split(work, arguments.netlist)
        caught = result.returncode != 0 and "FAIL" in result.stderr
        print(f"{label}: {'caught' if caught else 'MISSED'} ({(result.stderr.strip() or 'no message')[:120]})")
        if not caught:
            missed.append(label)
    shutil.rmtree(work, ignore_errors=True)
    print("bad_power_split: " + ("FAIL, missed " + ", ".join(missed) if missed else "PASS, every bad input failed"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
