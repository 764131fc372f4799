#!/usr/bin/env python3
"""Spare-cell list of a placed DEF, with each group's reach to the registers of its clock domain."""

import argparse
import heapq
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import MAP_RAM, QUEUE_RAM, read_def, read_lef

NEAREST_REGISTERS = 8
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_")


def read_settings(path):
    """Settings of a make include, with continued lines joined."""
    settings = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match[1]] = match[2]
    return settings


def clock_root(flop, components, net_of, driver, roots):
    """'core' or 'rxN' (receive port N) for a register, by its clock pin's path back through buffers, inverters and
    clock gates."""
    net = net_of.get((flop, "CLK"))
    while net in driver:
        inst, _ = driver[net]
        if inst.split(".")[0] in roots:
            return "core"
        port = re.search(r"u_rx_clock_mux(\d+)\.", inst)
        if port:
            return f"rx{port[1]}"
        master = components[inst]["master"]
        if re.match(r"sg13g2_(buf|inv)_", master):
            net = net_of.get((inst, "A"))
        elif master == "sg13g2_slgcp_1":
            net = net_of.get((inst, "CLK"))
        else:
            return None
    return None


def center(component, masters, units):
    width, height = masters[component["master"]][:2]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / units + width / 2, y / units + height / 2)


def unit_of(name):
    return ".".join(name.split(".")[:2])


def group_of(name, prefix):
    """A spare cell's group: its number for a clk_core group, 'rxN_M' for port N's receive group M, else None."""
    match = re.match(rf"{re.escape(prefix)}_(\d+|rx\d+_\d+)_", name)
    if not match:
        return None
    return match[1] if match[1].startswith("rx") else int(match[1])


def group_order(group):
    return (1, *map(int, group[2:].split("_"))) if isinstance(group, str) else (0, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--out", help="list file (standard output if not given)")
    parser.add_argument("--max-distance", type=float, help="fail when a clk_core register lies farther (um) from a complete group")
    parser.add_argument("--placed-as", help="an earlier DEF of the same layout: fail when a spare cell has moved since, or is gone")
    parser.add_argument("--used", help="the metal change's list of spares it wired, one 'cell function' a line: fail unless "
                                       "exactly these spares are in use")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    masters = read_lef([platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef",
                        srams / f"{QUEUE_RAM}.lef", srams / f"{MAP_RAM}.lef"])
    settings = read_settings(args.settings)
    design = read_def(args.layout)
    components, units = design["components"], design["units"]
    unknown = sorted({component["master"] for component in components.values()} - masters.keys())
    if unknown:
        sys.exit(f"spare_list: no LEF view of {', '.join(unknown)}")

    prefix = settings["SPARE_PREFIX"]
    content = Counter(settings["SPARE_CELLS"].split() + settings["SPARE_FLOPS"].split())
    flops = set(settings["SPARE_FLOPS"].split())
    tie = settings["SPARE_TIE"]
    roots = settings["TREE_ROOT_STAGES"].split()

    net_of, driver = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[inst, pin] = net
            if inst in components and masters[components[inst]["master"]][3].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    # Groups, and whether each is complete: every cell of the list, placed,
    # with every input of its gates and the flops' D on a tie cell
    spares = {}
    for name, component in components.items():
        group = group_of(name, prefix)
        if group is not None:
            spares[name] = group
    if not spares:
        sys.exit(f"spare_list: no cell named {prefix}_* in {args.layout}")
    groups = {}
    for name, group in spares.items():
        groups.setdefault(group, []).append(name)
    # A spare is in use once an input leaves its tie cell or its output
    # drives a load. A diode is in use once its pin is on a net.
    loads = Counter(net for (inst, pin), net in net_of.items()
                    if inst in components and masters[components[inst]["master"]][3].get(pin) == "INPUT")
    used = set()
    for name in spares:
        master = components[name]["master"]
        directions = masters[master][3]
        if master == tie:
            continue
        if "OUTPUT" not in directions.values():
            if any((name, pin) in net_of for pin in directions):
                used.add(name)
            continue
        # A spare flop's output is in its scan chain, so only its D tells
        outputs = [net_of.get((name, pin)) for pin, direction in directions.items() if direction == "OUTPUT"]
        if master not in flops and any(net and loads[net] for net in outputs):
            used.add(name)
            continue
        pins = ["D"] if master in flops else [pin for pin, direction in directions.items() if direction == "INPUT"]
        for pin in pins:
            source = driver.get(net_of.get((name, pin)))
            if not source or components[source[0]]["master"] != tie:
                used.add(name)
    functions = {}
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            if line.strip():
                name, _, function = line.strip().partition(" ")
                functions[name] = function
        unlisted = sorted(used - functions.keys())
        idle = sorted(functions.keys() - used)
        if unlisted or idle:
            sys.exit(f"spare_list: spares in use but not in {args.used}: {', '.join(unlisted) or 'none'}; "
                     f"listed but free: {', '.join(idle) or 'none'}")
    elif used:
        sys.exit(f"spare_list: {len(used)} spares are in use, such as {sorted(used)[0]}, and no --used list names them")

    complete = {}
    for group, names in sorted(groups.items(), key=lambda item: group_order(item[0])):
        found = Counter(components[name]["master"] for name in names)
        missing = content - found
        in_use = [name for name in names if name in used]
        unplaced = [name for name in names if components[name]["at"] is None]
        if in_use and not missing and not unplaced:
            print(f"spare_list: group {group} has {len(in_use)} cells in use", file=sys.stderr)
        elif not missing and not unplaced:
            boxes = []
            for name in names:
                x, y = components[name]["at"]
                width, height = masters[components[name]["master"]][:2]
                boxes.append((x / units, y / units, x / units + width, y / units + height))
            complete[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                               (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        else:
            faults = [f"missing {', '.join(sorted(missing.elements()))}" if missing else "",
                      f"in use {', '.join(in_use[:3])}" if in_use else "", f"unplaced {', '.join(unplaced[:3])}" if unplaced else ""]
            print(f"spare_list: group {group} is incomplete: {'; '.join(filter(None, faults))}", file=sys.stderr)

    # Registers of each clock domain, spares aside
    domains = {}
    for name, component in components.items():
        if name in spares or component["at"] is None or not component["master"].startswith("sg13g2_sdf"):
            continue
        domain = clock_root(name, components, net_of, driver, roots)
        if domain:
            domains.setdefault(domain, {})[name] = center(component, masters, units)
    registers = domains.get("core", {})
    if not registers:
        sys.exit(f"spare_list: no clk_core register found in {args.layout}")
    core_complete = {group: place for group, place in complete.items() if isinstance(group, int)}
    if not core_complete:
        sys.exit(f"spare_list: no complete clk_core spare group in {args.layout}")
    ports = sorted(int(domain[2:]) for domain in domains if domain.startswith("rx"))
    if not ports:
        sys.exit(f"spare_list: no receive register found in {args.layout}")

    # Reach of the complete clk_core groups
    worst, worst_register, worst_group = -1.0, None, None
    distances = []
    for name, (x, y) in registers.items():
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in core_complete.items())
        distances.append(distance)
        if distance > worst:
            worst, worst_register, worst_group = distance, name, group
    typical = sorted(distances)[int(0.95 * (len(distances) - 1))]

    # Reach of each port's complete receive groups to the port's registers
    receive_reach = {}
    for port in ports:
        places = [place for group, place in complete.items() if isinstance(group, str) and group.startswith(f"rx{port}_")]
        port_registers = domains[f"rx{port}"]
        if not places:
            receive_reach[port] = (math.inf, None, len(port_registers), 0)
            continue
        distance, name = max((min(math.hypot(x - gx, y - gy) for gx, gy in places), name)
                             for name, (x, y) in port_registers.items())
        receive_reach[port] = (distance, name, len(port_registers), len(places))

    # Nearest unit of each spare cell, by the prefixes of its nearest registers
    lines = [f"# Spare cells of {args.layout}, written by scripts/spare_list.py",
             "# cell type x_um y_um group unit state function (location is the cell's lower-left corner)"]
    register_items = {domain: list(members.items()) for domain, members in domains.items()}
    for name in sorted(spares, key=lambda name: (group_order(spares[name]), name)):
        component = components[name]
        x, y = center(component, masters, units)
        domain = spares[name].split("_")[0] if isinstance(spares[name], str) else "core"
        nearest = heapq.nsmallest(NEAREST_REGISTERS, register_items.get(domain, register_items["core"]), key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
        unit = Counter(unit_of(register) for register, _ in nearest).most_common(1)[0][0]
        at_x, at_y = (value / units for value in component["at"])
        state = f"used {functions[name]}" if name in used else "free"
        lines.append(f"{name} {component['master']} {at_x:.2f} {at_y:.2f} {spares[name]} {unit} {state}")

    placed = sum(1 for component in components.values()
                 if component["at"] is not None and masters[component["master"]][2] == "CORE" and not PHYSICAL.match(component["master"]))
    ties = sum(1 for name in spares if components[name]["master"] == tie)
    summary = [f"groups {len(groups)} ({len(complete)} complete), cells {len(spares)} ({len(spares) - ties} spares and {ties} ties)",
               f"spares in use {len(used)}" + (f" (groups {', '.join(str(group) for group in sorted({spares[name] for name in used}))})"
                                               if used else "") + f", free {len(spares) - ties - len(used)}",
               f"placed standard cells {placed}, spares {100.0 * len(spares) / placed:.2f}% of them "
               f"({100.0 * (len(spares) - ties) / placed:.2f}% without the ties)",
               f"farthest clk_core register from a complete group: {worst:.1f} um, {worst_register} (group {worst_group}), "
               f"over {len(registers)} registers, 95% of them within {typical:.1f} um"]
    for port, (distance, name, count, found) in receive_reach.items():
        summary.append(f"farthest port {port} receive register from its {found} complete receive groups: " +
                       (f"{distance:.1f} um, {name}, over {count} registers" if name else f"none, {count} registers"))
    lines += [f"# {line}" for line in summary]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
        for line in summary:
            print(line)
    else:
        sys.stdout.write(text)

    failed = False
    if args.placed_as:
        earlier = read_def(args.placed_as)["components"]
        before = {name for name in earlier if group_of(name, prefix) is not None}
        moved = sorted(name for name in before & spares.keys()
                       if (earlier[name]["at"], earlier[name]["orient"]) != (components[name]["at"], components[name]["orient"]))
        gone = sorted(before - spares.keys())
        added = sorted(spares.keys() - before)
        print(f"since {args.placed_as}: {len(moved)} of {len(before)} spare cells moved, {len(gone)} gone, {len(added)} added"
              + (f", such as {(moved + gone + added)[0]}" if moved or gone or added else ""))
        if moved or gone or added:
            print("FAIL: the spare cells are not where they were placed")
            failed = True
    if args.max_distance is not None and worst > args.max_distance:
        print(f"FAIL: {worst_register} lies {worst:.1f} um from the nearest complete spare group, over {args.max_distance:g} um")
        failed = True
    for port, (distance, name, count, found) in receive_reach.items():
        if args.max_distance is None or distance <= args.max_distance:
            continue
        if name:
            print(f"FAIL: {name} lies {distance:.1f} um from port {port}'s nearest complete receive spare group, "
                  f"over {args.max_distance:g} um")
        else:
            print(f"FAIL: port {port} has no complete receive spare group, so its {count} receive registers lie "
                  f"over {args.max_distance:g} um from one")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
