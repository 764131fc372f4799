#!/usr/bin/env python3
"""Copies of the ECO's final DEF with one held wire moved, and the held-wire check run on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build/checks/bad_wires"


def moved_copy(text, kind):
    """The DEF with the first routed piece of the first net of a kind shifted by one track."""
    nets = text.index("\nNETS ")
    pattern = {"clock": r"\n    - (\S+) [^;]*?\+ USE CLOCK\s+\+ ROUTED (Metal\d) \( (\d+) ",
               "receive band": r"\n    - (\S+) \( u_core\.u_rx0\.[^;]*?\+ ROUTED (Metal\d) \( (\d+) "}[kind]
    match = re.compile(pattern).search(text, nets)
    if not match:
        sys.exit(f"bad_wires: no routed {kind} net in the DEF")
    shifted = str(int(match[3]) + 480)
    return match[1], text[:match.start(3)] + shifted + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.final).read_text()
    missed = []
    for kind in ("clock", "receive band"):
        name, copy = moved_copy(text, kind)
        path = OUT / f"{kind.replace(' ', '_')}.def"
        path.write_text(copy)
        run = subprocess.run([sys.executable, str(ROOT / "scripts/compare_wires.py"), "--start", arguments.start,
                              "--final", str(path), "--changed", arguments.changed,
                              "--report", str(OUT / f"{kind.replace(' ', '_')}.txt")],
                             capture_output=True, text=True)
        caught = run.returncode != 0 and re.search(rf"^  {re.escape(name)} .*wires differ", run.stdout, re.M)
        print(f"{kind} net {name} moved by one track: {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(kind)
        path.unlink()
    print("bad_wires: " + ("FAIL, missed " + ", ".join(missed) if missed else "PASS, every moved wire was caught"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
