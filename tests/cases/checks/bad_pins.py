#!/usr/bin/env python3
"""Bad inputs to the pin comparison (an output one cycle late, sign-off's surviving mutant 8, a missing reference, run,
file or time), each of which must fail it for its own reason."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts/compare_pins.py"
FAULT = ROOT / "tests/cases/checks/stat_drop_one_cycle_late.patch"
MUTANT_8 = ROOT / "tests/cases/checks/count_gate_clock_inverted.patch"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", default=str(ROOT / "rtl"), help="folder of the new RTL")
    parser.add_argument("--period-ns", type=float, default=10.0, help="grade of the bad runs")
    parser.add_argument("--out", default=str(ROOT / "build/checks/bad_pins"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    grade = ["--period-ns", f"{arguments.period_ns:g}"]

    # A design file with one run more, whose cases do not exist
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["plusargs"].append("+test=no_such_case")
    extra_run = out / "design_extra_run.json"
    extra_run.write_text(json.dumps(design, indent=2))

    # The new RTL without one of its files
    short = out / "rtl_short"
    shutil.copytree(arguments.new, short)
    (short / "evb_status.sv").unlink()

    # The output fault must show at the pins on a run whose bench still passes
    cases = {
        "stat_drop_late": ([*grade, "--patch", str(FAULT)],
                           r"^compare_pins: \S+ DIFFERS: first difference stat_drop at [\d.]+ ns: 1 in the "
                           r"reference, 0 in the new RTL$"),
        "mutant_8": ([*grade, "--only", "link_stop", "--patch", str(MUTANT_8)],
                     r"^compare_pins: \S+/link_stop DIFFERS: first difference stat_link\[0\] at [\d.]+ ns: 1111 in "
                     r"the reference, 1110 in the new RTL$"),
        "missing_reference": ([*grade, "--reference", "0" * 40],
                              r"^compare_pins: FAIL, reference commit 0{40} is not in the repository$"),
        "missing_run": (["--design", str(extra_run), "--only", "no_such_case"],
                        r"^compare_pins: \S+/no_such_case FAILS: reference RTL: BENCH FAIL no case files"),
        "missing_file": ([*grade, "--new", str(short)],
                         r"^compare_pins: FAIL, missing RTL files: \S+/evb_status\.sv$"),
        "time_out": ([*grade, "--only", "workload", "--timeout", "0.2"],
                     r"^compare_pins: \S+/workload FAILS: reference RTL: ran past 0.2 s"),
    }
    misses = 0
    for name, (options, expected) in cases.items():
        if "--new" not in options:
            options = [*options, "--new", arguments.new]
        run = subprocess.run([sys.executable, str(SCRIPT), *options, "--out", str(out / name)],
                             capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        seen = re.search(expected, run.stdout, re.M)
        if run.returncode == 1 and seen and run.stdout.rstrip().splitlines()[-1].startswith("compare_pins: FAIL"):
            print(f"bad_pins: {name} fails as it must: {seen[0]}")
        else:
            misses += 1
            print(f"bad_pins: {name} was not caught (exit {run.returncode}, log {out / name}.log)")

    if misses:
        print(f"bad_pins: FAIL, {misses} of {len(cases)} bad inputs passed the pin comparison")
        return 1
    print(f"bad_pins: PASS, all {len(cases)} bad inputs fail the pin comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
