#!/usr/bin/env python3
"""Bad input to the gate proofs' depth rule: a window miter that fixes its own depth must fail against evb_chip's."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = ROOT / "scripts/prove_gates.py"
FIXED_DEPTH = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build/checks/bad_window_depth"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)

    # The window's jobs with a miter that ignores the depth it is given
    formal = out / "formal"
    shutil.copytree(ROOT / "tests/formal/window", formal / "window")
    miter = formal / "window/window_miter.sv"
    text = miter.read_text()
    line = "  localparam int DEPTH = WINDOW_DEPTH;\n"
    if text.count(line) != 1:
        print(f"bad_window_depth: FAIL, the miter has no single line '{line.strip()}' to change")
        return 1
    miter.write_text(text.replace(line, f"  localparam int DEPTH = {FIXED_DEPTH};\n"))

    run = subprocess.run([sys.executable, str(SCRIPT), "--formal", str(formal), "--require", "window",
                          "--out", str(out / "run")], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    expected = (rf"^prove_gates: window/window_gates\.sby proves \{{'\w+': {FIXED_DEPTH}, '\w+': {FIXED_DEPTH}\}} "
                rf"entries, evb_chip has \d+$")
    seen = re.search(expected, run.stdout, re.M)
    last = run.stdout.rstrip().splitlines()[-1] if run.stdout.strip() else ""
    if run.returncode == 1 and seen and last.startswith("prove_gates: FAIL"):
        print(f"bad_window_depth: a miter at depth {FIXED_DEPTH} fails as it must: {seen[0]}")
        print("bad_window_depth: PASS")
        return 0
    print(f"bad_window_depth: FAIL, a miter at depth {FIXED_DEPTH} was not caught "
          f"(exit {run.returncode}, log {out / 'run.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
