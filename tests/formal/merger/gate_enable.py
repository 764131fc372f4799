#!/usr/bin/env python3
"""Formal-only model of the clock gate: turns every register on a gated clock into a register with an enable."""

# The gate (evb_clock_gate around sg13g2_slgcp_1) latches its enable while
# clk is low and passes the next rising edge only when the latch holds 1, so
# with scan_en low a register behind it loads exactly at the rising edges of
# clk whose cycle had the enable high. That is a register on clk with the
# enable as its load enable, which a single-clock proof can read. The gate
# cells must reach this script as black boxes of a flattened RTLIL design.

import re
import sys

GATE_TYPE = "\\evb_clock_gate"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ALREADY_ENABLED = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}


def fail(message):
    print(f"gate_enable: {message}", file=sys.stderr)
    sys.exit(1)


def split_cells(lines):
    """Cells of a module as (start, end) line spans, with the attribute lines before each."""
    spans = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("  cell "):
            start = index
            while start > 0 and lines[start - 1].startswith("  attribute "):
                start -= 1
            end = index
            while lines[end].strip() != "end":
                end += 1
            spans.append((start, index, end))
            index = end
        index += 1
    return spans


def connections(lines, header, end):
    found = {}
    for line in lines[header + 1:end]:
        match = re.match(r"\s+connect (\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def rewrite_module(lines):
    spans = split_cells(lines)

    # Gates and their clocks
    gates = {}
    for start, header, end in spans:
        words = lines[header].split()
        if words[1] == GATE_TYPE:
            pins = connections(lines, header, end)
            for pin in ("\\clk", "\\enable", "\\gated_clk"):
                if pin not in pins:
                    fail(f"gate {words[2]} has no {pin}")
            gates[pins["\\gated_clk"]] = (words[2], pins["\\clk"], pins["\\enable"])
    if not gates:
        return lines, 0
    for name, clock, _ in gates.values():
        if clock in gates:
            fail(f"gate {name} sits on another gated clock ({clock})")

    # Registers behind a gate
    out = list(lines)
    drop = set()
    moved = 0
    used = set()
    for start, header, end in spans:
        words = lines[header].split()
        kind = words[1]
        if kind == GATE_TYPE:
            drop.update(range(start, end + 1))
            continue
        pins = connections(lines, header, end)
        clock = pins.get("\\CLK")
        if clock not in gates:
            for pin, signal in pins.items():
                if signal in gates:
                    fail(f"gated clock {signal} drives {pin} of {words[2]} ({kind}), which is not a register clock")
            continue
        if kind in ALREADY_ENABLED or kind not in ENABLED:
            fail(f"register {words[2]} of type {kind} on gated clock {clock} is not handled")
        name, base_clock, enable = gates[clock]
        used.add(clock)
        out[header] = lines[header].replace(kind, ENABLED[kind], 1)
        for index in range(header + 1, end):
            if re.match(r"\s+connect \\CLK ", lines[index]):
                out[index] = f"    connect \\CLK {base_clock}\n    connect \\EN {enable}\n"
            elif re.match(r"\s+parameter \\CLK_POLARITY ", lines[index]):
                out[index] = lines[index] + "    parameter \\EN_POLARITY 1\n"
        moved += 1

    # A gated clock that reaches anything else than a register's clock pin
    # (a module port or an alias) would be lost here
    for index, line in enumerate(lines):
        if line.startswith("  connect "):
            for clock in gates:
                if re.search(re.escape(clock) + r"(\s|$)", line):
                    fail(f"gated clock {clock} is connected outside a register: {line.strip()}")
    unused = set(gates) - used
    if unused:
        fail(f"gate output drives no register: {', '.join(sorted(unused))}")

    return [line for index, line in enumerate(out) if index not in drop], moved


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_enable.py IN.il OUT.il")
    text = open(sys.argv[1]).read().splitlines(keepends=True)

    result = []
    module = []
    total = 0
    for line in text:
        if line.startswith("module "):
            module = [line]
        elif module:
            module.append(line)
            if line.strip() == "end" and not line.startswith(" "):
                rewritten, moved = rewrite_module(module)
                result.extend(rewritten)
                total += moved
                module = []
        else:
            result.append(line)
    if total == 0:
        fail("no register on a gated clock was found")
    open(sys.argv[2], "w").write("".join(result))
    print(f"gate_enable: {total} registers moved onto clk with their gate's enable")


if __name__ == "__main__":
    main()
