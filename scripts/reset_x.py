#!/usr/bin/env python3
"""Four-state reset check: no control output of evb_chip is unknown once rst_n has acted."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM_FILES = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_FILES = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
]
BENCH = ROOT / "tests/reset_x/evb_reset_x_tb.sv"
TOP = "evb_reset_x_tb"
SIMULATE = os.environ.get("SIMULATE", str(ROOT / "tools/simulate.sh"))


def sources(netlist, replacements):
    """Design files in compile order: the RTL with kit cell models, or a netlist with the kit's own models."""
    if netlist:
        design = [netlist] + [KIT / name for name in CELL_FILES]
    else:
        design = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        design = [replacements.get(str(path.relative_to(ROOT)), path) for path in design]
        design.append(ROOT / "tb/cells/kit_cells.sv")
    return design + [KIT / name for name in SRAM_FILES] + [BENCH]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="take COPY in place of the design file RTL")
    parser.add_argument("--cycles", type=int, default=1200, help="core cycles after release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--out", default=str(ROOT / "build/checks/reset_x"))
    arguments = parser.parse_args()

    replacements = {}
    for item in arguments.replace:
        name, _, copy = item.partition("=")
        replacements[name] = Path(copy).resolve()
    level = f"netlist {arguments.netlist}" if arguments.netlist else "RTL"
    out = Path(arguments.out) / (Path(arguments.netlist).stem if arguments.netlist else "rtl")
    out.mkdir(parents=True, exist_ok=True)

    files = sources(Path(arguments.netlist).resolve() if arguments.netlist else None, replacements)
    unused = [name for name, copy in replacements.items() if copy not in files]
    if unused:
        print(f"reset_x: FAIL, {', '.join(unused)} is no design file")
        return 1
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        print(f"reset_x: FAIL, missing {', '.join(missing)}")
        return 1
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # Simulation
    # The SRAM models run in their functional form, since their timing checks
    # would fire on every edge of a run without delays.
    command = [SIMULATE, "--define", "FUNCTIONAL"]
    if arguments.netlist:
        command += ["--gates", "--define", "EVB_NETLIST"]
    command += [str(out / "files.f"), TOP, str(arguments.seed), f"+cycles={arguments.cycles}"]
    log = out / "reset_x.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or "")
        print(f"reset_x: FAIL, {level} ran past {arguments.timeout} s (log {log})")
        return 1
    log.write_text(run.stdout)

    # Verdict
    def line(pattern):
        return re.search(rf"^RESET_X {pattern}$", run.stdout, re.M)

    start = line(r"before reset tx_valid (\S+) .*")
    released = line(r"map words unknown at release (\d+) of 1024")
    checked = line(r"(checked \d+ outputs from .*)")
    swept = line(r"map words unknown (\d+) of 1024")
    skipped = line(r"(map not checked.*)")
    count = line(r"unknown outputs (\d+)")
    finished = line("end")
    unknown = re.findall(r"^RESET_X unknown (\S+) at ([\d.]+) ns$", run.stdout, re.M)

    for name, time in unknown:
        print(f"reset_x: {name} unknown at {time} ns")
    if unknown:
        plural = "" if len(unknown) == 1 else "s"
        print(f"reset_x: FAIL, {len(unknown)} output{plural} unknown after reset on {level} (log {log})")
        return 1
    if swept and int(swept[1]) > 0:
        print(f"reset_x: FAIL, {swept[1]} map words unknown after the sweep on {level} (log {log})")
        return 1
    if run.returncode != 0 or not all((start, released, checked, count, finished)) or not (swept or skipped) \
            or int(count[1]) != 0:
        print(f"reset_x: FAIL, the {level} run did not build or finish (exit {run.returncode}, log {log})")
        return 1

    # A run that did not start from X proves nothing
    if start[1].lower() != "x" or int(released[1]) == 0:
        print(f"reset_x: FAIL, the {level} run did not start from X (tx_valid {start[1]} before reset, "
              f"{released[1]} map words unknown at release, log {log})")
        return 1

    print(f"reset_x: {checked[1]}")
    print(f"reset_x: {'every map word defined after the sweep' if swept else skipped[1]}")
    print(f"reset_x: PASS, no control output unknown after reset on {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
