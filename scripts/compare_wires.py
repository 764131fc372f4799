#!/usr/bin/env python3
"""Held wires of an ECO: every clock net, every net of the receive bands and every net of the DAQ output flops has the start layout's wires."""

import argparse
import re
import sys
from pathlib import Path

# Cells of the receive bands: capture and receive logic, queues, edge stages,
# pads and the capture clock branches
BAND_CELLS = re.compile(r"^(u_core\.u_rx\d|u_core\.u_queue\d|u_balance_rx_|u_pad_rx_|IO_BOND_u_pad_rx_|rx_capture_clock)")
# DAQ output flops, the output pads and the tx_clk stage
DAQ_CELLS = re.compile(r"^(u_core\.u_framer\.tx_(data|valid)|u_pad_tx_|IO_BOND_u_pad_tx_|u_core\.u_clocks\.u_tx_)")


class CheckError(Exception):
    pass


def read_nets(path):
    """Net name to (pins, use, sorted wire pieces) from a DEF's NETS section."""
    nets = {}
    inside = False
    name = None
    text = []

    def finish():
        if name is None:
            return
        body = " ".join(text)
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])))
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+", body, maxsplit=1)
        pieces = []
        if len(routed) == 2:
            wiring = re.split(r"\+\s*(?!ROUTED|FIXED|COVER|NEW)\w+", routed[1])[0]
            pieces = sorted(" ".join(piece.split()) for piece in re.split(r"\bNEW\b", wiring) if piece.strip())
        nets[name] = (pins, use.group(1) if use else "SIGNAL", tuple(pieces))

    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                finish()
                return nets
            stripped = line.strip()
            if stripped.startswith("- "):
                finish()
                name = stripped.split()[1]
                text = [stripped[2 + len(name) + 1:]]
            else:
                text.append(stripped)
    raise CheckError(f"{path} has no complete NETS section")


def read_changed(path):
    """Nets whose pins the ECO changed, as its report lists them."""
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"nets whose pins changed: (\d+)$", line)
        if match:
            names = [entry.strip() for entry in lines[index + 1:index + 1 + int(match.group(1))]]
            if len(names) != int(match.group(1)) or any(not name or " " in name for name in names):
                raise CheckError(f"{path}: the list of changed nets is cut short")
            return set(names)
    raise CheckError(f"{path} has no line 'nets whose pins changed'")


def held_classes(name, pins, use):
    classes = []
    if use == "CLOCK":
        classes.append("clock")
    cells = [cell for cell, _ in pins]
    if any(BAND_CELLS.match(cell) for cell in cells):
        classes.append("receive band")
    if any(DAQ_CELLS.match(cell) for cell in cells):
        classes.append("DAQ output")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--changed", required=True, help="the ECO's report with the nets whose pins changed")
    parser.add_argument("--report", help="report file (default: beside the final DEF)")
    arguments = parser.parse_args()
    report_path = Path(arguments.report) if arguments.report else Path(arguments.final).parent / "reports/held_wires.txt"

    try:
        start = read_nets(arguments.start)
        final = read_nets(arguments.final)
        changed = read_changed(arguments.changed)
    except (OSError, CheckError) as error:
        print(f"held wires: FAIL, {error}")
        return 1

    counts = {"clock": 0, "receive band": 0, "DAQ output": 0}
    moved = []
    patched = []
    for name, (pins, use, pieces) in sorted(start.items()):
        classes = held_classes(name, pins, use)
        if not classes:
            continue
        for kind in classes:
            counts[kind] += 1
        if name in changed:
            patched.append((name, classes))
            continue
        if name not in final:
            moved.append((name, classes, "missing after the ECO"))
        elif final[name][0] != pins:
            moved.append((name, classes, "pins differ"))
        elif final[name][2] != pieces:
            lost = len(set(pieces) - set(final[name][2]))
            gained = len(set(final[name][2]) - set(pieces))
            moved.append((name, classes, f"wires differ ({lost} pieces gone, {gained} new)"))

    lines = [f"start {arguments.start}, final {arguments.final}",
             "held nets: " + ", ".join(f"{count} {kind}" for kind, count in counts.items())]
    lines.append(f"held nets whose pins the patch changed, routed anew: {len(patched)}")
    lines += [f"  {name} ({', '.join(classes)})" for name, classes in patched]
    lines.append(f"held nets with other wires: {len(moved)}")
    lines += [f"  {name} ({', '.join(classes)}): {why}" for name, classes, why in moved]
    if min(counts.values()) == 0:
        lines.append("no net found for a class: the selection is broken")
    verdict = "PASS" if not moved and min(counts.values()) > 0 else "FAIL"
    lines.append(f"held wires: {verdict}")
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
