#!/usr/bin/env python3
"""Power of one sign-off run split by group of cells and by unit."""

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]

# Sums are compared at the tables' last digit
TOLERANCE_MW = 0.0015

GROUPS = [
    "pads, DAQ outputs (tx_data, tx_valid, tx_clk)",
    "pads, receive inputs (rx data, frame, clock)",
    "pads, the rest",
    "SRAM macros",
    "clock network",
    "registers (flip-flops and latches)",
    "combinational logic",
]

UNITS = [f"receive port {port}" for port in range(4)] + [f"queue {port}" for port in range(4)] + [
    "merger", "map", "window", "framer", "configuration", "status", "clocks and resets", "spares and ties",
    "receive spares and ties", "other", "pads"]

UNIT_PREFIXES = [(f"u_core.u_rx{port}.", f"receive port {port}") for port in range(4)] + [
    (f"u_core.u_queue{port}.", f"queue {port}") for port in range(4)] + [
    ("u_core.u_merger.", "merger"),
    ("u_core.u_map.", "map"),
    ("u_core.u_window.", "window"),
    ("u_core.u_framer.", "framer"),
    ("u_core.u_tx_clk.", "framer"),
    ("u_core.u_config.", "configuration"),
    ("u_core.u_status.u_revision.", "spares and ties"),
    ("u_core.u_status.", "status"),
    ("u_core.u_clocks.", "clocks and resets"),
    ("u_balance_clk_core.", "clocks and resets"),
    ("u_spare_rx", "receive spares and ties"),
    ("u_spare_", "spares and ties"),
]
BALANCE_RX = re.compile(r"u_balance_rx_(?:data|frame|clk)(\d)[._]")


def fail(message):
    sys.exit(f"power_split: FAIL: {message}")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.reset_pins = set()
        self.test_pins = set()
        self.pad = False
        self.memory = False
        self.sequential = False
        self.clock_gate = False

    def direction(self, pin):
        return self.pins.get(pin)

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths, macro_paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                    cell.memory = cell.memory or path in macro_paths
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3:
                    cell.sequential = True
                elif cell is not None and kind == "memory" and len(stack) == 3:
                    cell.memory = True
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    cell.pins.setdefault(name, None)
                line = line[opened.end():]
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if len(stack) == 2:
                        if key == "pad_cell" and value == "true":
                            cell.pad = True
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                    elif len(stack) == 3 and kind in ("pin", "bus"):
                        if key == "direction":
                            cell.pins[name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                        elif key == "clock_gate_test_pin" and value == "true":
                            cell.test_pins.add(name)
                        elif key == "is_pad" and value == "true":
                            cell.pad = True
                    elif len(stack) == 3 and kind in ("ff", "latch") and key in ("clear", "preset"):
                        cell.reset_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            for character in line:
                if character == "{":
                    stack.append(("", ""))
                elif character == "}":
                    if not stack:
                        fail(f"unbalanced braces in {path}")
                    if len(stack) == 2:
                        cell = None
                    stack.pop()
    for cell in cells.values():
        if cell.sequential and not cell.clock_gate:
            cell.test_pins.update(pin for pin in cell.pins if pin in ("SCE", "SE", "TE"))
    return cells


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b")


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        expression = expression[1:-1]
    names = []
    for part in expression.split(","):
        part = part.strip()
        if not part or re.fullmatch(r"\d*'[bhdoBHDO][0-9a-fA-FxzXZ_]+", part):
            names.append(None)
            continue
        names.append(part.lstrip("\\").replace(" ", ""))
    return names


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    header, _, body = body.partition(";")
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            if declared.group(1) in ("input", "output", "inout"):
                for name in re.sub(r"\[[^\]]*\]", "", statement[declared.end():]).split(","):
                    ports[name.strip().lstrip("\\")] = declared.group(1)
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = []
        for pin, expression in CONNECTION.findall(connections):
            names = net_names(expression)
            if names is None:
                fail(f"{path}: unparsed connection .{pin}({expression[:60]}) on {name}")
            pins.extend((pin, net) for net in names if net is not None)
        if connections.strip() and not pins and CONNECTION.sub("", connections).strip(" ,\n\t"):
            fail(f"{path}: unparsed connections on {name}")
        instances[name] = (cell, pins)
    return ports, instances


# Power report

def read_report(folder):
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"missing {path}")
        if path.stat().st_size == 0:
            fail(f"empty {path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    figures = dict(report.get("figures") or {})
    power_check = (report.get("checks") or {}).get("power") or {}
    for key, value in (power_check.get("figures") or {}).items():
        figures.setdefault(key, value.get("value") if isinstance(value, dict) else value)
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")
    status = power_check.get("status")
    if status != "pass":
        fail(f"{report_path}: the power check reads {status!r}, not pass")
    run_text = next((item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"), "")

    rows = {}
    with table_path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{table_path}: header reads {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{table_path}:{number}: unparsed line {line.strip()[:100]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{table_path}:{number}: unparsed line {line.strip()[:100]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{table_path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{table_path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{table_path} lists no instance")
    return report.get("name", "?"), run_text, figures, rows


def liberty_paths(folder):
    script = folder / "power" / "power.tcl"
    if not script.is_file():
        fail(f"missing {script}, which names the Liberty files of the power run; give --liberty")
    match = re.search(r"set ::so::libs \[list (.*?)\]", script.read_text())
    if not match:
        fail(f"{script}: no Liberty list found; give --liberty")
    return re.findall(r'"([^"]+)"', match.group(1))


# Classification

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist (final.v) of the layout that was measured")
    parser.add_argument("--liberty", nargs="*", help="Liberty files; default: those that the power run read")
    parser.add_argument("--title", help="title line of the output")
    parser.add_argument("--out", help="write the tables here instead of to standard output")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    name, run_text, figures, rows = read_report(folder)
    if not Path(arguments.netlist).is_file():
        fail(f"missing netlist {arguments.netlist}")
    libraries = arguments.liberty or liberty_paths(folder)
    for path in libraries:
        if not Path(path).is_file():
            fail(f"missing Liberty file {path}")
    cells = read_liberty(libraries, {path for path in libraries if Path(path).parent == folder / "power"})
    ports, instances = read_netlist(arguments.netlist)

    # Connectivity
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port].append((None, port))
        else:
            sinks[port].append((None, port))
    for instance, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"no Liberty cell {cell_name} for {instance}")
        for pin, net in pins:
            direction = cell.direction(pin)
            if direction is None:
                fail(f"cell {cell_name} has no pin {pin} in Liberty ({instance})")
            if direction in ("output", "inout"):
                drivers[net].append((instance, pin))
            if direction in ("input", "inout"):
                sinks[net].append((instance, pin))
    outputs_of = {instance: [net for pin, net in pins if cells[cell].direction(pin) in ("output", "inout")]
                  for instance, (cell, pins) in instances.items()}
    inputs_of = {instance: [net for pin, net in pins if cells[cell].direction(pin) == "input"]
                 for instance, (cell, pins) in instances.items()}

    # Physical-only instances carry no power
    absent = [instance for instance in rows if instance not in instances]
    powered = [instance for instance in absent if rows[instance][4] != 0.0]
    if powered:
        fail(f"{len(powered)} instances with power are not in the netlist, such as {powered[0]}")
    missing = [instance for instance in instances if instance not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv, such as {missing[0]}")

    def is_pad(instance):
        return cells[instances[instance][0]].pad

    # Clock network, traced from the clock pins
    clock_network = set()
    clock_to_logic = set()
    pending = [port for port in CLOCK_PORTS if port in ports]
    if len(pending) != len(CLOCK_PORTS):
        fail(f"the netlist lacks clock ports {sorted(set(CLOCK_PORTS) - set(pending))}")
    seen_nets = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in sinks[net]:
            if instance is None:
                continue
            cell = cells[instances[instance][0]]
            through = False
            if cell.pad:
                through = pin not in cell.outputs()
            elif instance.startswith("u_balance_clk_core.") or instance.startswith("u_balance_rx_clk"):
                through = True
            elif cell.clock_gate:
                through = pin in cell.clock_pins
            elif cell.sequential or cell.memory:
                through = False
            elif len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
                through = True
            elif "mux" in cell.name and pin != "S":
                through = True
            elif pin not in cell.clock_pins:
                clock_to_logic.add(instance)
            if not through:
                continue
            if not cell.pad:
                clock_network.add(instance)
            for output in outputs_of[instance]:
                if output not in seen_nets:
                    seen_nets.add(output)
                    pending.append(output)

    # Unit of every named instance
    def named_unit(instance):
        if is_pad(instance):
            return "pads"
        for prefix, unit in UNIT_PREFIXES:
            if instance.startswith(prefix):
                return unit
        balance = BALANCE_RX.match(instance)
        if balance:
            return f"receive port {balance.group(1)}"
        if instance.startswith("u_core.") or instance.startswith("u_scan_lockup_"):
            return "other"
        return None

    anchored = {instance: named_unit(instance) for instance in instances}
    unit_bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
    kind_bit = {"data": 1, "clock": 2, "reset": 4, "test": 8, "pad": 16}

    def pin_kind(instance, pin):
        cell = cells[instances[instance][0]]
        if cell.pad:
            return "pad"
        if pin in cell.clock_pins:
            return "clock"
        if pin in cell.reset_pins:
            return "reset"
        if pin in cell.test_pins:
            return "test"
        return "data"

    sys.setrecursionlimit(100000)
    forward_memo = {}

    def forward(instance):
        if instance in forward_memo:
            return forward_memo[instance]
        forward_memo[instance] = (0, 0)
        units = kinds = 0
        for net in outputs_of[instance]:
            for sink, pin in sinks[net]:
                if sink is None:
                    kinds |= kind_bit["pad"]
                elif anchored[sink] is not None:
                    kind = pin_kind(sink, pin)
                    kinds |= kind_bit[kind]
                    if kind != "pad" and anchored[sink] not in ("pads", "other"):
                        units |= unit_bit[anchored[sink]]
                else:
                    sink_units, sink_kinds = forward(sink)
                    units |= sink_units
                    kinds |= sink_kinds
        forward_memo[instance] = (units, kinds)
        return units, kinds

    backward_memo = {}

    def backward(instance):
        if instance in backward_memo:
            return backward_memo[instance]
        backward_memo[instance] = 0
        units = 0
        for net in inputs_of[instance]:
            for driver, _ in drivers[net]:
                if driver is None:
                    continue
                if anchored[driver] is not None:
                    if anchored[driver] not in ("pads", "other"):
                        units |= unit_bit[anchored[driver]]
                else:
                    units |= backward(driver)
        backward_memo[instance] = units
        return units

    def single(mask):
        units = [unit for unit in UNITS if mask & unit_bit[unit]]
        return units[0] if len(units) == 1 else None

    unit_of = {}
    how = defaultdict(int)
    other_reason = {}
    for instance in instances:
        if anchored[instance] is not None:
            unit_of[instance] = anchored[instance]
            how["by instance name"] += 1
            if anchored[instance] == "other":
                other_reason[instance] = "named outside the units"
            continue
        units, kinds = forward(instance)
        if instance in clock_network:
            unit = single(units)
            if unit:
                how["clock buffers, by the registers they clock"] += 1
            elif units:
                unit = "clocks and resets"
                how["clock buffers feeding several units"] += 1
            else:
                unit = "other"
                other_reason[instance] = "clock buffer of cells in other"
            unit_of[instance] = unit
            continue
        unit = single(units)
        if unit:
            how["logic, by the registers it feeds"] += 1
        elif units and kinds & ~(kind_bit["reset"] | kind_bit["pad"]) == 0:
            unit = "clocks and resets"
            how["reset buffers feeding several units"] += 1
        elif units and kinds & ~(kind_bit["test"] | kind_bit["pad"]) == 0:
            unit = "other"
            other_reason[instance] = "scan enable buffer feeding several units"
        elif units and single(units & backward(instance)):
            unit = single(units & backward(instance))
            how["logic feeding several units, by the one unit that also drives it"] += 1
        elif single(backward(instance)):
            unit = single(backward(instance))
            how["logic feeding several units, by the registers that drive it"] += 1
        else:
            unit = "other"
            other_reason[instance] = "logic between several units"
        unit_of[instance] = unit

    # Groups
    def group_of(instance):
        cell = cells[instances[instance][0]]
        if cell.pad:
            if re.match(r"u_pad_tx_", instance):
                return GROUPS[0]
            if re.match(r"u_pad_rx_", instance):
                return GROUPS[1]
            return GROUPS[2]
        if cell.memory:
            return GROUPS[3]
        if instance in clock_network:
            return GROUPS[4]
        if cell.sequential:
            return GROUPS[5]
        return GROUPS[6]

    def add(table, key, row):
        entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 1] * 1000.0

    by_group = {}
    by_unit = {}
    by_unit_group = defaultdict(lambda: defaultdict(float))
    other_list = defaultdict(lambda: [0, 0.0])
    for instance in instances:
        row = rows[instance]
        add(by_group, group_of(instance), row)
        add(by_unit, unit_of[instance], row)
        by_unit_group[unit_of[instance]][group_of(instance)] += row[4] * 1000.0
        if unit_of[instance] == "other":
            pattern = re.sub(r"\d+", "N", instance) + f" ({other_reason.get(instance, '')})"
            other_list[pattern][0] += 1
            other_list[pattern][1] += row[4] * 1000.0

    # Sums against the report
    total = figures["power_mw"]
    pads = figures["pad_power_mw"]
    instance_sum = sum(row[4] for row in rows.values()) * 1000.0
    group_sum = sum(entry[4] for entry in by_group.values())
    unit_sum = sum(entry[4] for entry in by_unit.values())
    pad_sum = sum(by_group.get(group, [0, 0, 0, 0, 0])[4] for group in GROUPS[:3])
    leakage_sum = sum(entry[3] for entry in by_group.values())
    problems = []
    for label, value, reference in (("instances", instance_sum, total), ("groups", group_sum, total),
                                    ("units", unit_sum, total), ("pad groups", pad_sum, pads),
                                    ("leakage", leakage_sum, figures["leakage_power_mw"])):
        if abs(value - reference) > TOLERANCE_MW:
            problems.append(f"{label} add up to {value:.4f} mW against the report's {reference:.4f} mW")
    if problems:
        fail("; ".join(problems))

    # Output
    lines = []
    title = arguments.title or f"Power of {name}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Written by scripts/power_split.py from sign-off's power report. Configuration {name}: {run_text}.")
    lines.append(f"Workload {figures['workload_ns'] / 1000.0:.1f} us. Total {total:.3f} mW, pads {pads:.3f} mW, "
                 f"core {total - pads:.3f} mW (total minus pads).")
    lines.append(f"Sign-off's own groups of the core: clock {figures['clock_power_mw']:.3f}, sequential "
                 f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
                 f"macro {figures['macro_power_mw']:.3f} mW.")
    lines.append("")

    def table(caption, keys, data, share_of):
        header = ["", "cells", "internal mW", "switching mW", "total mW", "share"]
        body = []
        for key in keys:
            if key not in data:
                continue
            count, internal, switching, leakage, power = data[key]
            body.append([key, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{power:.3f}",
                         "-" if key == "pads" else f"{100.0 * power / share_of:.1f} %"])
        widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out = [caption, "", rule]
        out.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                             for index, (cell, width) in enumerate(zip(header, widths))).rstrip())
        out.append(rule)
        for row in body:
            out.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                 for index, (cell, width) in enumerate(zip(row, widths))))
        out.append(rule)
        return out + [""]

    lines += table("By group of cells (share of the total)", GROUPS, by_group, total)
    lines.append(f"Leakage, every instance: {leakage_sum:.3f} mW, included in the totals above. "
                 f"The groups add up to {group_sum:.3f} mW against the report's {total:.3f} mW, and the pad groups "
                 f"to {pad_sum:.3f} mW against {pads:.3f} mW.")
    lines.append(f"The clock network is traced from the pins {', '.join(CLOCK_PORTS)} through the pads, the clock "
                 f"edge-balancing stages, buffers, inverters, clock gates (on their clock pin) and clock muxes "
                 f"(on their data pins) to the register and SRAM clock pins: {len(clock_network)} cells.")
    if clock_to_logic:
        lines.append(f"Clock nets also reach data pins of {len(clock_to_logic)} other cells, which are not traced "
                     f"through.")
    lines.append(f"{len(absent)} physical-only instances (fill, bond pads, I/O fill) are in the power report but "
                 f"not in the netlist and carry no power.")
    lines.append("")

    core = total - pads
    lines += table("By unit (share of the core)", UNITS, by_unit, core)
    lines.append("Named instances go to the unit in their name (the RTL hierarchy under u_core, the balancing "
                 "stages of each receive port, u_spare_* and the revision ties (the receive clocks' groups u_spare_rx* "
                 "on a line of their own), with the tx_clk inverter in the "
                 "framer). Cells that the tools named are traced forward through unnamed cells to the named cells "
                 "that they feed. Clock buffers go to the unit whose registers they clock, or to clocks and resets "
                 "when they clock several units. Logic feeding one unit goes to it and reset buffers feeding "
                 "several go to clocks and resets. Other logic feeding several units goes to the one unit among "
                 "them that also drives it, else to the one unit that drives it, else to other.")
    lines.append("")
    core_groups = GROUPS[3:]
    header = ["", "SRAM mW", "clock mW", "registers mW", "logic mW"]
    body = [[unit] + [f"{by_unit_group[unit][group]:.3f}" for group in core_groups]
            for unit in UNITS if unit in by_unit and unit != "pads"]
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += ["Each unit by group of cells", "", rule]
    for row in [header, None] + body + [None]:
        lines.append(rule if row is None else "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                                                        for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")
    lines.append("Instances by method:")
    lines.append("")
    for label, count in sorted(how.items(), key=lambda item: -item[1]):
        lines.append(f"- {label}: {count}")
    if other_list:
        lines.append("")
        lines.append("In other (names with numbers as N):")
        lines.append("")
        for pattern, (count, power) in sorted(other_list.items(), key=lambda item: (-item[1][1], item[0])):
            lines.append(f"- {pattern}: {count} cells, {power:.3f} mW")
    text = "\n".join(textwrap.fill(line, 100, break_on_hyphens=False, subsequent_indent="  " if line.startswith("- ") else "")
                     if not line.startswith("=") and "  " not in line.strip() else line for line in lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
