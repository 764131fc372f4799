#!/usr/bin/env python3
"""Measures the two latency targets with probes inside the RTL.

Lone pulses of the status_phase case go through the chip on an idle link. The
probe bench reports the worst receive latency (last input beat to queue write,
in receive cycles) and the worst core latency (queue head to first output beat,
in core cycles), and this script holds them to the specification's limits.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build/tb/latency"))
    parser.add_argument("--window", type=int, default=64, help="WINDOW_TIME of the case")
    arguments = parser.parse_args()

    design = json.loads((ROOT / os.environ.get("EVB_DESIGN", "design.json")).read_text())
    sources = [str(ROOT / name) for name in design["files"]]
    sources += [str(SRAM / name) for name in SRAM_FILES]
    sources += [str(ROOT / "tb/cells/kit_cells.sv"), str(ROOT / "tb/evb_tb_board.sv"),
                str(ROOT / "tests/latency/evb_latency_tb.sv")]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
             "--top-module", "evb_latency_tb", "-Mdir", str(out / "obj")] + sources
    subprocess.run(build, check=True, stdout=subprocess.DEVNULL)

    control = (ROOT / "tests/cases/status_phase/ctl.hex").read_text().split()
    end_ns = max(int(line[8:16], 16) for line in control if re.fullmatch(r"05[0-9a-f]{30}", line))
    run = subprocess.run([str(out / "obj/Vevb_latency_tb"), "+test=status_phase", f"+window={arguments.window}",
                          f"+end_ns={end_ns}"], cwd=ROOT, capture_output=True, text=True, check=True)
    (out / "latency.log").write_text(run.stdout)
    found = dict(re.findall(r"^LATENCY (\w+) (\d+)", run.stdout, re.M))
    if set(found) != {"rx_cycles", "core_cycles", "probes"} or int(found["probes"]) == 0:
        print("latency: the probe bench gave no figures")
        return 1
    receive = int(found["rx_cycles"])
    core = int(found["core_cycles"])
    limit = 8 + arguments.window
    print(f"latency: last beat to queue write {receive} receive cycles (limit 6)")
    print(f"latency: queue head to first output beat {core} core cycles (limit {limit}), "
          f"{found['probes']} probes")
    return 0 if receive <= 6 and core <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
