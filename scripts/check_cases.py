#!/usr/bin/env python3
"""Regenerates the testbench cases of every grade and compares them with the committed ones byte for byte."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

# core period of each grade and the folder that holds its committed cases
GRADES = {10.0: CASES, 9.0: CASES / "grade_111"}

# the marker-only workload of each grade, for the idle power figure
IDLE = {10.0: CASES / "idle", 9.0: CASES / "idle_111"}


def case_files(folder):
    """Every generated file below folder, by relative path. The bad-input scripts and the folders of the
    other grades and of the idle workloads are not generated there."""
    files = {}
    for path in sorted(folder.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(folder)
        if relative.parts[0] == "checks" or relative.parts[0].startswith(("grade_", "idle")):
            continue
        files[relative.as_posix()] = path
    return files


def compare(committed, built):
    """Differences between two case folders, one line each."""
    expected = case_files(committed)
    found = case_files(built)
    problems = []
    for name in sorted(expected.keys() - found.keys()):
        problems.append(f"missing: {name} is committed but was not generated")
    for name in sorted(found.keys() - expected.keys()):
        problems.append(f"extra: {name} was generated but is not committed")
    for name in sorted(expected.keys() & found.keys()):
        old = expected[name].read_bytes()
        new = found[name].read_bytes()
        if old != new:
            at = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            problems.append(f"differs: {name} from byte {at} ({len(old)} bytes committed, {len(new)} generated)")
    if not expected:
        problems.append(f"no committed cases in {committed}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gen_cases")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--period", type=float, action="append", choices=sorted(GRADES),
                        help="grade to check, by core period in ns (default: every grade)")
    parser.add_argument("--built", type=Path,
                        help="compare this folder with the grade's cases instead of regenerating them")
    arguments = parser.parse_args()
    periods = arguments.period or sorted(GRADES, reverse=True)

    # every set side by side, since each waits on its slowest case
    sets = [(period, [], GRADES[period], f"{period:.1f}") for period in periods]
    if arguments.built is None:
        sets += [(period, ["--idle"], IDLE[period], f"idle_{period:.1f}") for period in periods]
    failed = False
    running = {}
    for period, options, committed, name in sets:
        if arguments.built is None:
            built = arguments.out / name
            subprocess.run(["rm", "-rf", str(built)], check=True)
            command = [sys.executable, str(ROOT / "model" / "make_cases.py"), *options, "--core-period-ns",
                       str(period), "--out", str(built), "--jobs", str(arguments.jobs)]
            running[name] = subprocess.Popen(command, cwd=ROOT)
    for period, options, committed, name in sets:
        built = arguments.built
        if built is None:
            built = arguments.out / name
            if running[name].wait() != 0:
                print(f"{period:.1f} ns: generator failed for {committed.relative_to(ROOT)}")
                failed = True
                continue
        problems = compare(committed, built)
        for line in problems:
            print(f"{period:.1f} ns: {line}")
        print(f"{period:.1f} ns: {len(case_files(committed))} files, "
              f"{'differ' if problems else 'identical'} ({committed.relative_to(ROOT)})")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
