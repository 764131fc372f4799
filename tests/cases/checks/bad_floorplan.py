#!/usr/bin/env python3
"""Bad copies of a placed DEF (a flipped SRAM, a pad on the wrong side, a receive strip cell moved, a foreign cell in the strip), and the floorplan check run on them."""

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


def moved_capture_flop(text):
    (start, end), place = placement(text, "u_core.u_rx1.fall_data[2]$_DFF_PN0_")
    shifted = re.sub(r"\(\s*(-?\d+)", lambda m: f"( {int(m[1]) + 480}", place, count=1)
    return text[:start] + shifted + text[end:]


def cell_in_strip(text):
    """A logic gate of the core on the site beside port 0's clock mux, which the strip keeps for the tree's first buffer."""
    _, mux = placement(text, "u_core.u_clocks.u_rx_clock_mux0.u_cell")
    x, y, orient = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", mux).groups()
    name = re.search(r"^\s*-\s+(_\d+_)\s+sg13g2_(?:nand2|nor2)_1\s", text, re.M)[1]
    (start, end), _ = placement(text, name.replace("\\", ""))
    return text[:start] + f"PLACED ( {int(x) + 4800} {y} ) {orient}" + text[end:]


# Each bad copy must fail the check, on the item that its fault breaks
CASES = {
    "flipped_sram": (flipped_sram, r"macros/queue_orientation\s+FAIL"),
    "pad_on_wrong_side": (pad_on_wrong_side, r"pads/east/side\s+FAIL"),
    "moved_capture_flop": (moved_capture_flop, r"strip/port1/places\s+FAIL"),
    "cell_in_strip": (cell_in_strip, r"strip/port0/keep_out\s+FAIL"),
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
