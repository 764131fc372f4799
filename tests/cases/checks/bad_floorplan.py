#!/usr/bin/env python3
"""Bad copies of a placed DEF (a flipped SRAM, a pad on the wrong side), and the floorplan check run on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

OUT = Path("build/sdc/cases")


def placement(text, instance):
    """The span of the instance's placement (status, location, orientation) in the COMPONENTS section."""
    escaped = re.escape(instance).replace(r"\.", r"\\?\.").replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    match = re.search(rf"^\s*-\s+{escaped}\s+\S+[^;]*?\+\s+((?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)", text, re.M | re.S)
    if not match:
        sys.exit(f"bad_floorplan: {instance} is not placed in the DEF")
    return match.span(1), match[1]


def flipped_sram(text):
    instance = "u_core.u_queue2.u_ram_lo.u_macro"
    (start, end), place = placement(text, instance)
    turned = re.sub(r"\s(\w+)$", lambda m: " N" if m[1] == "FS" else " FS", place)
    return text[:start] + turned + text[end:]


def pad_on_wrong_side(text):
    (first, first_place), (second, second_place) = (placement(text, name) for name in ("u_pad_tx_clk", "u_pad_rx_frame3"))
    spans = sorted([(first, second_place), (second, first_place)], reverse=True)
    for (start, end), place in spans:
        text = text[:start] + place + text[end:]
    return text


# Each bad copy must fail the check, on the item that its fault breaks
CASES = {
    "flipped_sram": (flipped_sram, r"macros/queue_orientation\s+FAIL"),
    "pad_on_wrong_side": (pad_on_wrong_side, r"pads/east/side\s+FAIL"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/6_dplace.def")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--settings", default="flow/config.mk")
    args = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    text = Path(args.layout).read_text()
    misses = 0
    for name, (make, pattern) in CASES.items():
        bad = OUT / f"{name}.def"
        bad.write_text(make(text))
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(bad), "--netlist", args.netlist,
                              "--settings", args.settings], capture_output=True, text=True)
        (OUT / f"{name}.log").write_text(run.stdout + run.stderr)
        seen = run.returncode != 0 and re.search(pattern, run.stdout)
        print(f"{name}: {'fails as it should' if seen else 'MISSED the planted fault'} (exit {run.returncode}, log {OUT / name}.log)")
        misses += not seen
    print(f"{len(CASES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
