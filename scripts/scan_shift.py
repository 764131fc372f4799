#!/usr/bin/env python3
"""Scan shift check: every chain of the stitched netlist gives its pattern back after exactly its length."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_FILES = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_io/verilog/sg13g2_io.v",
]
SRAM_FILES = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
BENCH = ROOT / "tests/scan/evb_scan_shift_tb.sv"
TOP = "evb_scan_shift_tb"
SIMULATE = os.environ.get("SIMULATE", str(ROOT / "tools/simulate.sh"))
CHAINS = 4
WALK = 64


class CheckError(Exception):
    pass


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Cells of the top module as (master, instance, {pin: net}), with bus bits as name[index]."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|^[ \t]*`[^\n]*", " ", Path(path).read_text(), flags=re.S | re.M)
    tokens = TOKEN.findall(text)
    cells = []
    position = 0
    inside = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            inside = plain(tokens[position + 1]) == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            inside = False
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if not inside or statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            raise CheckError(f"the netlist has an assign statement, which this check does not read: "
                             f"{' '.join(statement)}")
        if len(statement) < 3 or statement[2] != "(":
            raise CheckError(f"unparsed netlist statement: {' '.join(statement[:8])}")
        master, instance = statement[0], plain(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise CheckError(f"unparsed connection of {instance}: {' '.join(statement[index:index + 6])}")
            pin = statement[index + 1]
            close = statement.index(")", index + 3)
            net = "".join(plain(part) if part.startswith("\\") else part for part in statement[index + 3:close])
            pins[pin] = net
            index = close + 1
        cells.append((master, instance, pins))
    if not cells:
        raise CheckError(f"no cells of module {top} in {path}")
    return cells


def cell_outputs(paths):
    """Output pins of every kit model, by module name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(re.findall(r"\w+", declaration))
            outputs[name] = pins
    return outputs


# Chain file
def read_chains(path):
    """Chain file lines 'chain position clock instance', in order, with every position present."""
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"unparsed line {number} of {path}: {line}")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in chains:
            raise CheckError(f"line {number} of {path} names chain {chain}")
        if position != len(chains[chain]):
            raise CheckError(f"line {number} of {path}: chain {chain} position {position} "
                             f"follows position {len(chains[chain]) - 1}")
        chains[chain].append((fields[2], fields[3]))
    for chain, flops in chains.items():
        if not flops:
            raise CheckError(f"chain {chain} is empty in {path}")
    return chains


# Resets in test mode
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
MUXES = re.compile(r"sg13g2_mux2_\d+$")
ASYNC_PINS = ("RESET_B", "SET_B")


class Drivers:
    def __init__(self, cells, outputs):
        self.driver = {}
        for master, instance, pins in cells:
            if master not in outputs:
                raise CheckError(f"no kit model for {master} ({instance})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (master, instance, pins)
        self.pad_input = {}
        for master, instance, pins in cells:
            if master == "sg13g2_IOPadIn":
                self.pad_input[pins.get("p2c")] = pins.get("pad")

    def value(self, net, pins_held):
        """The constant that a net takes with the held input pins, or None."""
        inverted = False
        for _ in range(1000):
            if net in ("1'b1", "1'b0"):
                return (net == "1'b1") != inverted
            if net in self.pad_input:
                held = pins_held.get(self.pad_input[net])
                return None if held is None else held != inverted
            if net not in self.driver:
                return None
            master, _, pins = self.driver[net]
            if master == "sg13g2_tiehi":
                return not inverted
            if master == "sg13g2_tielo":
                return inverted
            if BUFFERS.match(master):
                net = pins["A"]
            elif INVERTERS.match(master):
                inverted = not inverted
                net = pins["A"]
            else:
                return None
        return None

    def reset_source(self, net, pins_held):
        """Where an asynchronous reset pin comes from in test mode: ('rst_n', None), ('tied', None) or ('other', why)."""
        inverted = False
        for _ in range(1000):
            if net in self.pad_input:
                port = self.pad_input[net]
                if port == "rst_n" and not inverted:
                    return "rst_n", None
                return "other", f"pad {port}{' inverted' if inverted else ''}"
            if net in ("1'b1", "1'b0"):
                return ("tied", None) if (net == "1'b1") != inverted else ("other", "held asserted")
            if net not in self.driver:
                return "other", f"undriven net {net}"
            master, instance, pins = self.driver[net]
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                if (master == "sg13g2_tiehi") != inverted:
                    return "tied", None
                return "other", f"held asserted by {instance}"
            if BUFFERS.match(master):
                net = pins["A"]
            elif INVERTERS.match(master):
                inverted = not inverted
                net = pins["A"]
            elif MUXES.match(master):
                select = self.value(pins["S"], pins_held)
                if select is None:
                    return "other", f"mux {instance} whose select is not fixed in test mode"
                net = pins["A1"] if select else pins["A0"]
            else:
                return "other", f"{instance} ({master})"
        return "other", f"a loop of buffers at {net}"


def check_resets(cells, drivers):
    """Every asynchronous set or reset comes from rst_n, or is tied off, with test_mode and scan_en high."""
    held = {"test_mode": True, "scan_en": True, "rst_n": None}
    counts = {"rst_n": 0, "tied": 0}
    faults = []
    for master, instance, pins in cells:
        for pin in ASYNC_PINS:
            if pin in pins:
                source, why = drivers.reset_source(pins[pin], held)
                if source == "other":
                    faults.append(f"{instance}/{pin} comes from {why}")
                else:
                    counts[source] += 1
    return counts, faults


# Pattern
def pattern_bit(chain, index, fill):
    """Chain's pattern: 1100 at a phase of its own, then a walking one and a walking zero at offsets of its own."""
    if index < fill:
        return int((index + chain) // 2 % 2 == 0)
    index -= fill
    spot = 8 + 5 * chain
    if index < WALK:
        return int(index == spot)
    return int(index - WALK != spot)


def compare(samples, pattern, delay):
    """For each cycle that the pattern delayed by delay reaches, whether the chain's output equals it."""
    same = []
    for cycle in range(delay, len(samples)):
        if cycle - delay < len(pattern):
            same.append(samples[cycle] == str(pattern[cycle - delay]))
    return same


def diagnose(samples, pattern, length):
    """What a chain gave back in place of its pattern after its length."""
    for delay in range(0, len(samples) - 2 * WALK):
        same = compare(samples, pattern, delay)
        if all(same):
            return f"pattern back after {delay} cycles, not {length}"
        if not any(same) and all(sample in "01" for sample in samples[delay:]):
            return f"pattern back inverted after {delay} cycles"
    after = samples[length:]
    unknown = [cycle for cycle in range(length, len(samples)) if samples[cycle] not in "01"]
    if unknown:
        return f"still unknown in cycle {unknown[0]}, {len(unknown)} unknown cycles after the flush"
    if len(set(after)) == 1:
        return f"scan_out stays at {after[0]} after the flush"
    return "pattern not found at any delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/final.v"))
    parser.add_argument("--chains", help="chain file (default: reports/scan_chains.txt beside the netlist)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan_shift"))
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chain_file = Path(arguments.chains) if arguments.chains else netlist.parent / "reports/scan_chains.txt"
    out = Path(arguments.out) / netlist.stem
    out.mkdir(parents=True, exist_ok=True)
    models = [KIT / name for name in CELL_FILES + SRAM_FILES]
    missing = [str(path) for path in [netlist, chain_file, BENCH] + models if not path.is_file()]
    if missing:
        print(f"scan_shift: FAIL, missing {', '.join(missing)}")
        return 1

    # Chains against the netlist
    try:
        chains = read_chains(chain_file)
        cells = read_netlist(netlist, "evb_chip")
        drivers = Drivers(cells, cell_outputs(models))
    except CheckError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    scan_flops = {instance for master, instance, pins in cells if "SCD" in pins}
    listed = [instance for flops in chains.values() for _, instance in flops]
    faults = [f"{name} of the chain file is no scan flop of the netlist" for name in listed if name not in scan_flops]
    faults += [f"scan flop {name} is in no chain" for name in sorted(scan_flops - set(listed))]
    if len(set(listed)) != len(listed):
        faults.append(f"{len(listed) - len(set(listed))} flops stand in the chain file twice")

    # Resets in shift
    counts, reset_faults = check_resets(cells, drivers)
    print(f"scan_shift: with test_mode high, {counts['rst_n']} asynchronous set or reset pins come from rst_n "
          f"and {counts['tied']} are tied off")
    if counts["rst_n"] == 0:
        reset_faults.append("no set or reset pin comes from rst_n")
    for fault in reset_faults[:20]:
        print(f"scan_shift: reset fault: {fault}")
    if len(reset_faults) > 20:
        print(f"scan_shift: and {len(reset_faults) - 20} more reset faults")

    # Shift simulation
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    fill = max(lengths) + 8
    pattern_length = fill + 2 * WALK
    cycles = pattern_length + max(lengths)
    patterns = [[pattern_bit(chain, index, fill) for index in range(pattern_length)] for chain in range(CHAINS)]
    pattern_file = out / "pattern.mem"
    rows = []
    for cycle in range(cycles):
        bits = [str(patterns[chain][cycle]) if cycle < pattern_length else "0" for chain in reversed(range(CHAINS))]
        rows.append("".join(bits) + "\n")
    pattern_file.write_text("".join(rows))
    files = [netlist.resolve()] + models + [BENCH]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = [SIMULATE, "--gates", "--define", "FUNCTIONAL", str(out / "files.f"), TOP, str(arguments.seed),
               f"+pattern={pattern_file}", f"+cycles={cycles}"]
    log = out / "scan_shift.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or "")
        print(f"scan_shift: FAIL, the shift ran past {arguments.timeout} s (log {log})")
        return 1
    log.write_text(run.stdout)

    samples_by_cycle = {}
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN_SHIFT") or line == "SCAN_SHIFT end":
            continue
        match = re.fullmatch(r"SCAN_SHIFT (\d+) ([01xXzZ]{4})", line)
        if not match or int(match[1]) in samples_by_cycle:
            print(f"scan_shift: FAIL, unparsed line in {log}: {line}")
            return 1
        samples_by_cycle[int(match[1])] = match[2].lower()
    finished = "SCAN_SHIFT end" in run.stdout.splitlines()
    if run.returncode != 0 or not finished or sorted(samples_by_cycle) != list(range(cycles)):
        print(f"scan_shift: FAIL, the shift did not build or finish (exit {run.returncode}, "
              f"{len(samples_by_cycle)} of {cycles} cycles, log {log})")
        return 1

    # Each chain's output against its own pattern
    broken = 0
    for chain in range(CHAINS):
        samples = [samples_by_cycle[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        length = lengths[chain]
        clocks = [clock for clock, _ in chains[chain]]
        makeup = ", ".join(f"{clocks.count(clock)} on {clock}" for clock in dict.fromkeys(clocks))
        if all(compare(samples, patterns[chain], length)):
            print(f"scan_shift: chain {chain}, {length} flops ({makeup}): pattern back after exactly {length} cycles")
        else:
            print(f"scan_shift: chain {chain}, {length} flops ({makeup}): {diagnose(samples, patterns[chain], length)}")
            broken += 1

    for fault in faults[:20]:
        print(f"scan_shift: {fault}")
    if len(faults) > 20:
        print(f"scan_shift: and {len(faults) - 20} more")
    if faults or reset_faults or broken:
        print(f"scan_shift: FAIL on {netlist} with {chain_file} (log {log})")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains of {netlist} shift as {chain_file} lists them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
