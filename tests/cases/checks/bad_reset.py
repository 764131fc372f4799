#!/usr/bin/env python3
"""Copies of the design with the reset taken off a register, and the reset check run on them."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build/checks/bad_reset"


def drop_line(text, line):
    """The text without the one line that holds exactly this statement."""
    pattern = rf"^[ \t]*{re.escape(line)}[ \t]*\n"
    if len(re.findall(pattern, text, re.M)) != 1:
        sys.exit(f"bad_reset: '{line}' is not there exactly once")
    return re.sub(pattern, "", text, flags=re.M)


def tie_reset_high(text, register):
    """The netlist with the reset pin of the register's flop tied inactive."""
    match = re.search(rf"^\s*\w+\s+\\{re.escape(register)}\$\S*\s+\(", text, re.M)
    if not match:
        sys.exit(f"bad_reset: no flop of {register} in the netlist")
    start = match.start()
    end = text.index(");", start)
    cell, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"bad_reset: the flop of {register} has no single RESET_B pin")
    return text[:start] + cell + text[end:]


# Each bad copy must fail the check on the output behind the register, or on
# the register itself where no output shows it
CASES = {
    "framer_sending": ("rtl/evb_framer.sv", lambda text: drop_line(text, "sending <= 1'b0;"), "tx_valid"),
    "status_stat_error": ("rtl/evb_status.sv", lambda text: drop_line(text, "stat_error <= 1'b0;"), "stat_error"),
    "window_broadcast_height": ("rtl/evb_window.sv", lambda text: drop_line(text, "broadcast_height <= '0;"),
                                "register u_core.u_window.broadcast_height"),
    "netlist_stat_error": (None, lambda text: tie_reset_high(text, "u_core.u_status.stat_error"), "stat_error"),
}


def design_file(name):
    """The design file's own path of an RTL file, which a revision keeps in its patched copy."""
    design = json.loads((ROOT / os.environ.get("EVB_DESIGN", "design.json")).read_text())
    matches = [path for path in design["files"] if path == name or path.endswith("/" + name)]
    if len(matches) != 1:
        sys.exit(f"bad_reset: {name} is not one file of the design")
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/1_synth.v"))
    parser.add_argument("--out", default=str(OUT))
    arguments = parser.parse_args()
    out = Path(arguments.out)

    out.mkdir(parents=True, exist_ok=True)
    misses = 0
    for name, (source, make, output) in CASES.items():
        if source:
            bad = out / name / Path(source).name
            source = design_file(source)
            options = ["--replace", f"{source}={bad}"]
            original = ROOT / source
        else:
            bad = out / name / Path(arguments.netlist).name
            options = ["--netlist", str(bad)]
            original = Path(arguments.netlist)
        bad.parent.mkdir(parents=True, exist_ok=True)
        bad.write_text(make(original.read_text()))
        run = subprocess.run([sys.executable, str(ROOT / "scripts/reset_x.py"), *options, "--out", str(out / name)],
                             capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        seen = run.returncode != 0 and re.search(rf"^reset_x: {re.escape(output)} unknown at", run.stdout, re.M)
        print(f"{name}: {'fails as it should' if seen else 'MISSED the planted fault'} "
              f"(exit {run.returncode}, log {out / name}.log)")
        misses += not seen
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
