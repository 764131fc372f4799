#!/usr/bin/env python3
"""Copies of the stitched netlist with broken chains or a reset from logic, and the scan shift check run on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build/checks/bad_scan"


def chain_flops(chain_file):
    """Instance names by chain, in shift order."""
    chains = {}
    for line in Path(chain_file).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            chain, _, _, instance = line.split()
            chains.setdefault(int(chain), []).append(instance)
    return chains


def cell_span(text, instance):
    """Start and end of the instance's statement, found by its escaped or plain name."""
    for name in (f"\\{instance} ", f" {instance} "):
        start = text.find(name)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"bad_scan: no cell {instance} in the netlist")


def pin_net(text, instance, pin):
    start, end = cell_span(text, instance)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"bad_scan: {instance} has no pin {pin}")
    return match[1]


def set_pin(text, instance, pin, net):
    start, end = cell_span(text, instance)
    cell, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"bad_scan: {instance} has no single pin {pin}")
    return text[:start] + cell + text[end:]


def swapped_across(text, chains):
    first, second = chains[1][800], chains[2][800]
    first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
    return set_pin(set_pin(text, first, "SCD", second_net), second, "SCD", first_net)


def swapped_within(text, chains):
    first, second = chains[0][600], chains[0][601]
    first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
    return set_pin(set_pin(text, first, "SCD", second_net), second, "SCD", first_net)


def cut(text, chains):
    return set_pin(text, chains[3][1000], "SCD", "1'b0")


def inverted(text, chains):
    last = chains[2][-1]
    net = pin_net(text, last, "Q")
    text = set_pin(text, "u_pad_scan_out_2", "c2p", "bad_scan_inverted")
    cell = f" sg13g2_inv_1 bad_scan_inverter (.A({net}), .Y(bad_scan_inverted));\n"
    end = text.rindex("endmodule")
    return text[:end] + " wire bad_scan_inverted;\n" + cell + text[end:]


def reset_from_flop(text, chains):
    # A core flop's reset taken from a receive flop, as a port-reset flop
    # driving a reset in shift would be
    return set_pin(text, chains[1][1200], "RESET_B", pin_net(text, chains[1][100], "Q"))


def bypass_inverted(text, chains):
    # The receive reset bypass of port 0 with its select inverted, so that the
    # synchronizer's own flop drives the port's resets in test mode
    bypass = "u_core.u_clocks.u_rx_reset0.u_bypass"
    select = pin_net(text, bypass, "S")
    text = set_pin(text, bypass, "S", "bad_scan_select")
    cell = f" sg13g2_inv_1 bad_scan_select_inverter (.A({select}), .Y(bad_scan_select));\n"
    end = text.rindex("endmodule")
    return text[:end] + " wire bad_scan_select;\n" + cell + text[end:]


# Each bad copy must fail the check on the fault that it holds
CASES = {
    "swapped_across": (swapped_across, r"^scan_shift: chain 1, .*: (pattern not found|pattern back after)"),
    "swapped_within": (swapped_within, r"^scan_shift: chain 0, .*: pattern back after \d+ cycles, not \d+$"),
    "cut": (cut, r"^scan_shift: chain 3, .*: scan_out stays at 0"),
    "inverted": (inverted, r"^scan_shift: chain 2, .*: pattern back inverted after"),
    "reset_from_flop": (reset_from_flop, r"^scan_shift: reset fault: .*/RESET_B comes from"),
    "bypass_inverted": (bypass_inverted, r"^scan_shift: reset fault: .*/RESET_B comes from u_core\.u_clocks\.u_rx_reset0\."),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/final.v"), help="stitched netlist")
    parser.add_argument("--chains", help="chain file (default: reports/scan_chains.txt beside the netlist)")
    parser.add_argument("--unstitched", help="netlist before stitching (default: 6_dplace.v beside the netlist)")
    parser.add_argument("--unstitched-chains",
                        help="chain file of the stitched netlist that the unstitched one comes from (default: --chains)")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chain_file = Path(arguments.chains) if arguments.chains else netlist.parent / "reports/scan_chains.txt"
    unstitched = Path(arguments.unstitched) if arguments.unstitched else netlist.parent / "6_dplace.v"
    chains = chain_flops(chain_file)
    text = netlist.read_text()

    OUT.mkdir(parents=True, exist_ok=True)
    # After an ECO the unstitched netlist is the start's, with the start's chains
    unstitched_chains = Path(arguments.unstitched_chains) if arguments.unstitched_chains else chain_file
    runs = {"unstitched": (unstitched, unstitched_chains, r"^scan_shift: chain 0, .*: scan_out stays at 0")}
    for name, (make, pattern) in CASES.items():
        bad = OUT / name / netlist.name
        bad.parent.mkdir(parents=True, exist_ok=True)
        bad.write_text(make(text, chains))
        runs[name] = (bad, chain_file, pattern)

    misses = 0
    for name, (bad, bad_chains, pattern) in runs.items():
        run = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), "--netlist", str(bad),
                              "--chains", str(bad_chains), "--out", str(OUT / name)], capture_output=True, text=True)
        (OUT / f"{name}.log").write_text(run.stdout + run.stderr)
        seen = run.returncode != 0 and re.search(pattern, run.stdout, re.M)
        print(f"{name}: {'fails as it should' if seen else 'MISSED the planted fault'} "
              f"(exit {run.returncode}, log {OUT / name}.log)")
        misses += not seen
    print(f"{len(runs) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
