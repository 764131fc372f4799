#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
QUEUE_RAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MAP_RAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Signal pads of each side in placing order, from the EVB interface, section
# Pins: west from north to south, east from south to north, north and south
# from west to east. None marks a place that the east side's rule fixes
# relative to the others (tx_clk in the middle).
WEST = [name for port in range(4) for name in
        (f"rx_data{port}[3]", f"rx_data{port}[2]", f"rx_clk{port}", f"rx_data{port}[1]", f"rx_data{port}[0]", f"rx_frame{port}")]
EAST = [f"tx_data[{bit}]" for bit in range(15, -1, -1)] + ["tx_valid"]
NORTH = ["rst_n", "clk_core", "test_mode", "scan_en"]
SOUTH = ([f"scan_in[{bit}]" for bit in range(3, -1, -1)] + [f"scan_out[{bit}]" for bit in range(3, -1, -1)]
         + [f"stat_link[{bit}]" for bit in range(3, -1, -1)] + ["stat_drop", "stat_error"])


class Check:
    def __init__(self):
        self.rows = []

    def item(self, name, passed, detail):
        self.rows.append((name, passed, detail))

    @property
    def failed(self):
        return [row for row in self.rows if not row[1]]


# Views

def read_lef(paths):
    """{macro: (width, height, class, {pin: direction})}"""
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            body = match[2]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {pin[1]: pin[2] for pin in re.finditer(r"^\s*PIN\s+(\S+)(?:(?!^\s*END\b).)*?DIRECTION\s+(\w+)", body, re.M | re.S)}
            masters[match[1]] = (float(size[1]), float(size[2]), kind[1] if kind else "", pins)
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"units": int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])}
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) for value in area.groups())
    # Rows as (x, y, sites, site step)
    design["rows"] = [(int(row[1]), int(row[2]), int(row[3]), int(row[4]))
                      for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[plain(words[1])] = {
            "master": words[2],
            "at": (int(placed[2]), int(placed[3])) if placed else None,
            "orient": placed[4] if placed else None,
            "status": placed[1] if placed else None,
        }
    design["components"] = components
    # Port nets can stand among the special nets, so both sections are read
    nets, wiring = {}, {}
    for section in re.finditer(r"^(SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        for entry in section[2].split(";\n"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            name = plain(head[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            nets[name] = [(plain(inst), pin) for inst, pin in connections if inst != "*"]
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            if (use[1] if use else "SIGNAL") == "SIGNAL":
                wiring[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", entry))
    design["nets"], design["wiring"] = nets, wiring
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match[1]] = match[2]
    return settings


def synthesized_cells(path):
    """[(name, master)] of the synthesized netlist."""
    cells = []
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match:
            cells.append((plain(match[2]), match[1]))
    return cells


# Checks

def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def box_of(component, masters, units):
    width, height = masters[component["master"]][:2]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def check_utilization(check, design, masters, settings, netlist):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        return check.item("core", False, "the DEF has no rows")
    levels = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    x0, y0 = min(x for x, _, _, _ in rows), levels[0]
    x1, y1 = max(x + count * step for x, _, count, step in rows), levels[-1] + row_height
    width, height = (x1 - x0) / units, (y1 - y0) / units
    expected = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    matches = abs(width - expected[0]) <= 1.0 and abs(height - expected[1]) <= row_height / units
    check.item("core/size", matches, f"rows span {width:.2f} x {height:.2f} um, settings give {expected[0]:.2f} x {expected[1]:.2f}")
    aspect = height / width
    check.item("core/aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
               f"height over width {aspect:.4f} (1.4 within {ASPECT_TOLERANCE:.0%})")

    cells = macros = 0.0
    synthesized = synthesized_cells(netlist)
    for name, master in synthesized:
        if master not in masters:
            return check.item("utilization", False, f"no LEF view of {master} ({name})")
        width_um, height_um, kind = masters[master][:3]
        if kind == "BLOCK":
            macros += width_um * height_um
        elif kind == "CORE":
            twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
            width_um, height_um = masters.get(twin, masters[master])[:2]
            cells += width_um * height_um
    if not synthesized:
        return check.item("utilization", False, f"no cell of {netlist} was read")
    utilization = 100.0 * (cells + macros) / (width * height)
    check.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{utilization:.2f}% ({cells:.0f} um2 of synthesized cells at scan area, {macros:.0f} um2 of SRAMs; "
               f"{UTILIZATION}% within {UTILIZATION_TOLERANCE} points)")
    return (x0, y0, x1, y1)


def check_macros(check, design, masters, settings, core):
    units = design["units"]
    components = design["components"]
    queues = {}
    for name, component in components.items():
        match = re.search(r"u_queue(\d)\.u_ram_(hi|lo)(\.u_macro)?$", name)
        if component["master"] == QUEUE_RAM and match:
            queues[int(match[1]), match[2]] = (name, component)
    maps = [(name, component) for name, component in components.items() if component["master"] == MAP_RAM]
    check.item("macros/count", len(queues) == 8 and len(maps) == 1, f"{len(queues)} queue SRAMs and {len(maps)} map SRAM (8 and 1)")
    if len(queues) != 8 or len(maps) != 1:
        return

    # Bands: port 0 at the top, R0 above MX in each band
    faults = []
    bottoms = []
    for port in range(4):
        (upper_name, upper), (lower_name, lower) = sorted((queues[port, half] for half in ("hi", "lo")), key=lambda item: -item[1]["at"][1])
        if upper["orient"] != "N":
            faults.append(f"{upper_name} is the upper SRAM of band {port} in {upper['orient']}, not R0 (N)")
        if lower["orient"] != "FS":
            faults.append(f"{lower_name} is the lower SRAM of band {port} in {lower['orient']}, not MX (FS)")
        bottoms.append(lower["at"][1])
    if bottoms != sorted(bottoms, reverse=True):
        faults.append("bands are not in port order from the top")
    check.item("macros/queue_orientation", not faults, "; ".join(faults) or "each band has R0 above MX, port 0 at the top")

    name, component = maps[0]
    box = box_of(component, masters, units)
    middle = (core[1] + core[3]) / 2
    faults = []
    if component["orient"] != "N":
        faults.append(f"{name} is in {component['orient']}, not R0 (N), so its pins do not face south")
    if (box[1] + box[3]) / 2 <= middle:
        faults.append(f"{name} lies south of the core's middle")
    check.item("macros/map_orientation", not faults, "; ".join(faults) or "R0, pins facing south, north of the middle")

    # Keep-outs
    halos = []
    for name, component in components.items():
        if masters[component["master"]][2] != "BLOCK":
            continue
        halo = float(settings["MAP_HALO"] if component["master"] == MAP_RAM and "MAP_HALO" in settings else settings["MACRO_HALO"])
        x0, y0, x1, y1 = box_of(component, masters, units)
        grown = round(halo * units)
        halos.append((name, halo, (x0 - grown, y0 - grown, x1 + grown, y1 + grown)))
    intruders = []
    for name, component in components.items():
        if masters[component["master"]][2] != "CORE" or component["at"] is None:
            continue
        x0, y0, x1, y1 = box_of(component, masters, units)
        for macro, halo, (a0, b0, a1, b1) in halos:
            if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                intruders.append(f"{name} within {halo:g} um of {macro}")
                break
    check.item("macros/keep_out", not intruders, f"{len(intruders)} cells inside a keep-out" + (f", such as {intruders[0]}" if intruders else ""))


def check_pads(check, design, masters):
    components, die = design["components"], design["die"]
    pad_of = {}
    for net, connections in design["nets"].items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        pads = [inst for inst, pin in connections if inst != "PIN" and components.get(inst, {}).get("master", "").startswith("sg13g2_IOPad")]
        for port in ports:
            if len(pads) == 1:
                pad_of[plain(port)] = pads[0]
    placed = {}
    for port, pad in pad_of.items():
        component = components[pad]
        if component["at"] is None:
            check.item(f"pads/{port}", False, f"{pad} is not placed")
            continue
        box = box_of(component, masters, design["units"])
        placed[port] = (side_of(box, die), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    expected = {"west": WEST, "east": EAST + ["tx_clk"], "north": NORTH, "south": SOUTH}
    keys = {"west": lambda at: -at[1], "east": lambda at: at[1], "north": lambda at: at[0], "south": lambda at: at[0]}
    for side, names in expected.items():
        missing = [name for name in names if name not in placed]
        wrong = [f"{name} on the {placed[name][0]}" for name in names if name in placed and placed[name][0] != side]
        check.item(f"pads/{side}/side", not missing and not wrong,
                   "; ".join(filter(None, [missing and f"no pad for {', '.join(missing)}", ", ".join(wrong)])) or f"{len(names)} pads")
        order = [name for name, (where, at) in sorted(placed.items(), key=lambda item: keys[side](item[1][1])) if where == side]
        if side == "east":
            before = order.index("tx_clk") if "tx_clk" in order else -1
            middle = before >= 0 and abs(before - (len(order) - 1 - before)) <= 1
            order = [name for name in order if name != "tx_clk"]
            check.item("pads/east/tx_clk", middle, f"tx_clk is pad {before + 1} of {len(order) + 1} from the south"
                       if before >= 0 else "tx_clk is not on the east side")
            names = EAST
        check.item(f"pads/{side}/order", order == names, "as listed" if order == names else f"found {', '.join(order)}")


def check_scan(check, design, masters):
    components, nets = design["components"], design["nets"]
    flops = {name: component for name, component in components.items() if re.match(r"sg13g2_s?df", component["master"])}
    plain_flops = sorted(name for name, component in flops.items() if component["master"].startswith("sg13g2_df"))
    check.item("scan/flops", not plain_flops, f"{len(flops)} flops, {len(plain_flops)} not scan flops" + (f", such as {plain_flops[0]}" if plain_flops else ""))
    scan = {name for name, component in flops.items() if component["master"].startswith("sg13g2_sdf")}

    net_of, driver = {}, {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[inst, pin] = net
            if inst in components and masters[components[inst]["master"]][3].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def source(net):
        """The cell output behind a net, through buffers, inverter pairs, delay cells and lockup latches."""
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            master = components[inst]["master"]
            if re.match(r"sg13g2_(buf|dlygate|inv)", master):
                inverted ^= master.startswith("sg13g2_inv")
                net = net_of.get((inst, "A"))
            elif master.startswith("sg13g2_dl"):
                net = net_of.get((inst, "D"))
            else:
                return inst, pin if not inverted else pin + " inverted"
        return None

    before = {flop: source(net_of.get((flop, "SCD"))) for flop in scan}
    own = [flop for flop, found in before.items() if found == (flop, "Q")]
    if len(own) == len(scan):
        return check.item("scan/chains", True, f"not stitched yet: every one of {len(scan)} scan flops reads its own Q")

    # Each chain from its scan_out pad back to its scan_in pad
    faults, lengths, seen = [], {}, set()
    for chain in range(4):
        start = source(net_of.get((f"u_pad_scan_out_{chain}", "c2p")))
        flop, length, last = start and start[0], 0, start and start[0]
        while flop in scan and flop not in seen:
            seen.add(flop)
            length += 1
            match = re.match(r"u_core\.u_rx(\d)\.", flop)
            if match and int(match[1]) != chain:
                faults.append(f"chain {chain} holds {flop} of port {match[1]}")
            step = before[flop]
            flop = step and step[0]
        if flop != f"u_pad_scan_in_{chain}":
            faults.append(f"chain {chain} runs back from scan_out[{chain}] through {length} flops to {flop}, not scan_in[{chain}]")
        if last and re.search(r"\.stage(\[\d+\])?(\$\w+)?$", last):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths[chain] = length
    if len(seen) != len(scan):
        faults.append(f"{len(scan) - len(seen)} scan flops are in no chain")
    mean = sum(lengths.values()) / 4
    if mean and max(abs(length - mean) for length in lengths.values()) > CHAIN_BALANCE * mean:
        faults.append(f"chain lengths {', '.join(map(str, lengths.values()))} differ from their mean by more than {CHAIN_BALANCE:.0%}")
    check.item("scan/chains", not faults, "; ".join(faults[:4]) or "four chains of " + ", ".join(str(lengths[chain]) for chain in range(4)) + " flops")


def pin_centre(paths, macro, pin):
    """Centre (x, y) in um of a pin's first shape in a macro's own frame."""
    for path in paths:
        text = Path(path).read_text(errors="replace")
        body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.M | re.S)
        if not body:
            continue
        shapes = re.search(rf"^\s*PIN\s+{pin}\b(.*?)^\s*END\s+{pin}\b", body[1], re.M | re.S)
        rect = shapes and re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes[1])
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            return (x0 + x1) / 2, (y0 + y1) / 2
    return None


def transformed(point, size, orient):
    """A point of a macro's frame in the placed cell's frame, for the DEF orientations."""
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def check_strip(check, design, masters, settings, lef_paths):
    """The receive strip: every cell at the place that its port's pads give, fixed, and no other cell inside."""
    units = design["units"]
    components, nets = design["components"], design["nets"]
    rows = design["rows"]
    levels = sorted({y for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    core_x, core_y = min(x for x, _, _, _ in rows), levels[0]
    try:
        listed = {name: settings[name].split() for name in ("RX_FIRST_BUFFER", "MUX_CORE_BUFFER", "CAPTURE_BUFFERS",
                  "CAPTURE_CHAIN_BUFFERS", "CAPTURE_INVERTERS", "CAPTURE_RISE_BUFFER", "CAPTURE_RISE_BUFFERS", "FILL_CELLS")}
    except KeyError as missing:
        return check.item("strip", False, f"the settings lack {missing}")
    pad_pin = pin_centre(lef_paths, "sg13g2_IOPadIn", "p2c")
    if pad_pin is None:
        return check.item("strip", False, "no p2c pin of sg13g2_IOPadIn in the LEF")

    def width(master):
        return round(masters[master][0] * units)

    def row_of(y):
        return core_y + round((y - core_y) / row_height) * row_height

    pins_of = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst, pin] = net
            if inst in components and masters[components[inst]["master"]][3].get(pin) == "OUTPUT":
                driver[net] = inst
    loads = {net: [inst for inst, pin in connections if inst in components
                   and masters[components[inst]["master"]][3].get(pin) == "INPUT"] for net, connections in nets.items()}

    def stage_order(stage):
        cells = sorted(name for name in components if name.startswith(stage + "."))
        ties = [name for name in cells if components[name]["master"].startswith("sg13g2_tie")]
        gates = [name for name in cells if name not in ties]
        first = [gate for gate in gates if any(driver.get(pins_of.get((gate, pin))) not in gates and
                 pin in masters[components[gate]["master"]][3] and masters[components[gate]["master"]][3][pin] == "INPUT"
                 and driver.get(pins_of.get((gate, pin))) not in ties and pins_of.get((gate, pin)) in driver
                 for pin in masters[components[gate]["master"]][3])]
        ordered = first[:1]
        while ordered:
            outputs = [pins_of.get((ordered[-1], pin)) for pin, way in masters[components[ordered[-1]]["master"]][3].items() if way == "OUTPUT"]
            following = [load for net in outputs for load in loads.get(net, []) if load in gates and load not in ordered]
            if not following:
                break
            ordered.append(following[0])
        return ties + ordered, (pins_of.get((ordered[0], "A")) if ordered else None)

    for port in range(4):
        expected = {}
        boxes = []
        faults = []
        pad_levels = []
        capture = []
        stages = [f"u_balance_rx_clk{port}"] + [f"u_balance_rx_data{port}_{bit}" for bit in (3, 2, 1, 0)] + [f"u_balance_rx_frame{port}"]
        for stage in stages:
            cells, entry = stage_order(stage)
            pad = driver.get(entry)
            if not cells or pad is None or not components[pad]["master"].startswith("sg13g2_IOPad"):
                faults.append(f"{stage} has no gate driven by a pad")
                continue
            size = masters[components[pad]["master"]][:2]
            y = row_of(components[pad]["at"][1] + round(transformed(pad_pin, size, components[pad]["orient"])[1] * units))
            pad_levels.append(y)
            x = core_x
            for cell in cells:
                expected[cell] = (x, y)
                x += width(components[cell]["master"])
            if stage.startswith(f"u_balance_rx_clk{port}"):
                mux = f"u_core.u_clocks.u_rx_clock_mux{port}.u_cell"
                expected[mux] = (x, y)
                x += width(components[mux]["master"]) if mux in components else 0
                output = pins_of.get((mux, "X"))
                first = [load for load in loads.get(output, []) if not load.startswith("rx_capture_clock")
                         and components[load]["master"].startswith("sg13g2_buf_")]
                if f"rx_capture_clock{port}_0_buffer" in components and len(first) != 1:
                    faults.append(f"the mux output drives {len(first)} tree buffers, not one")
                for load in first:
                    expected[load] = (x, y)
                    if components[load]["master"] != listed["RX_FIRST_BUFFER"][0]:
                        faults.append(f"first buffer {load} is {components[load]['master']}, not {listed['RX_FIRST_BUFFER'][0]}")
                x += max(width(master) for master in listed["RX_FIRST_BUFFER"])
                core_buffer = driver.get(pins_of.get((mux, "A1")))
                if core_buffer and core_buffer.startswith(f"rx_clock_mux{port}_core"):
                    expected[core_buffer] = (x, y)
                x += max(width(master) for master in listed["MUX_CORE_BUFFER"])
            else:
                capture += loads.get(f"{stage}.out", [])
            boxes.append((core_x, y, x, y + row_height))
        if len(capture) != 10 or len(pad_levels) != 6:
            check.item(f"strip/port{port}", False, "; ".join(faults + [f"{len(capture)} capture flops, not 10"]))
            continue

        bottom = row_of(sum(pad_levels) // len(pad_levels) - 2 * row_height)
        right = core_x
        row = 0
        flops = sorted(capture)
        for first, second in zip(flops[0::2], flops[1::2]):
            row += row == 3
            x = core_x
            for flop in (first, second):
                expected[flop] = (x, bottom + row * row_height)
                x += width(components[flop]["master"])
            right = max(right, x)
            row += 1
        x = core_x
        chain = listed["CAPTURE_BUFFERS"]
        for stage, master in enumerate(chain):
            choices = [master] + (listed["CAPTURE_CHAIN_BUFFERS"] if stage == len(chain) - 1 else [])
            name = f"rx_capture_clock{port}_{stage}_buffer"
            if name in components:
                expected[name] = (x, bottom + 3 * row_height)
            x += max(width(choice) for choice in choices)
        inverter = f"u_core.u_rx{port}.u_fall_clock.u_cell"
        expected[inverter] = (x, bottom + 3 * row_height)
        x += max(width(choice) for choice in listed["CAPTURE_INVERTERS"] + [components[inverter]["master"]])
        name = f"rx_capture_clock{port}_rise_buffer"
        if name in components:
            expected[name] = (x, bottom + 3 * row_height)
        x += max(width(choice) for choice in listed["CAPTURE_RISE_BUFFER"] + listed["CAPTURE_RISE_BUFFERS"])
        boxes.append((core_x, bottom, max(right, x), bottom + 6 * row_height))

        for name, place in sorted(expected.items()):
            component = components.get(name)
            if component is None or component["at"] is None:
                faults.append(f"{name} is not placed")
            elif component["at"] != place:
                faults.append(f"{name} at ({component['at'][0] / units:.2f}, {component['at'][1] / units:.2f}), "
                              f"not at ({place[0] / units:.2f}, {place[1] / units:.2f})")
            elif component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component['status']}, not fixed")
        check.item(f"strip/port{port}/places", not faults,
                   "; ".join(faults[:3]) or f"{len(expected)} cells at the places that the port's pads give, fixed")

        intruders = []
        for name, component in components.items():
            if name in expected or component["at"] is None or masters[component["master"]][2] != "CORE":
                continue
            if component["master"] in listed["FILL_CELLS"]:
                continue
            x0, y0, x1, y1 = box_of(component, masters, units)
            if any(x0 < b1 and b0 < x1 and y0 < c1 and c0 < y1 for b0, c0, b1, c1 in boxes):
                intruders.append(name)
        check.item(f"strip/port{port}/keep_out", not intruders,
                   f"{len(intruders)} other cells inside the strip" + (f", such as {intruders[0]}" if intruders else ""))


def check_layers(check, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.item("routing/settings", (low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
               f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high} (Metal1 and Metal5)")
    used = set().union(*design["wiring"].values()) if design["wiring"] else set()
    outside = sorted(used - set(SIGNAL_LAYERS))
    check.item("routing/wires", not outside, f"signal wires on {', '.join(outside)}" if outside else
               ("signal wires on " + ", ".join(sorted(used)) if used else "no signal wiring yet"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/6_dplace.def")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--settings", default="flow/config.mk")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lef_paths = [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef",
                 srams / f"{QUEUE_RAM}.lef", srams / f"{MAP_RAM}.lef"]
    masters = read_lef(lef_paths)
    design = read_def(args.layout)
    settings = read_settings(args.settings)
    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        sys.exit(f"check_floorplan: no LEF view of {', '.join(unknown)}")

    check = Check()
    core = check_utilization(check, design, masters, settings, args.netlist)
    if core:
        check_macros(check, design, masters, settings, core)
    check_pads(check, design, masters)
    check_strip(check, design, masters, settings, lef_paths)
    check_scan(check, design, masters)
    check_layers(check, design, settings)

    width = max(len(name) for name, _, _ in check.rows)
    print(f"Floorplan and scan of {args.layout}")
    for name, passed, detail in check.rows:
        print(f"{name:<{width}}  {'pass' if passed else 'FAIL'}  {detail}")
    print(f"{len(check.rows) - len(check.failed)} passed, {len(check.failed)} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
