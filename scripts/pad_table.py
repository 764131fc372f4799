#!/usr/bin/env python3
"""Pad list of the chip, side by side in placing order, from a final DEF."""

import argparse
import os
import re
import sys
from pathlib import Path

BOND_PAD = "bondpad_70x70"
PAD_CELL = re.compile(r"^sg13g2_IOPad")
SUPPLY_RAIL = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SWAPPED = {"W", "E", "FW", "FE"}

# Placing order of each side, as the EVB interface, section Pins, gives it
SIDE_ORDER = {
    "west": ("y", True),
    "east": ("y", False),
    "north": ("x", False),
    "south": ("x", False),
}


class DefError(Exception):
    pass


def fail(message):
    raise DefError(message)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    return [os.path.join(platform, "lef", "sg13g2_io.lef"), os.path.join(platform, "lef", BOND_PAD + ".lef")]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def sections(path):
    """The DEF's header figures and the text of each section that we read"""
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    found = {}
    header = {}
    current = None
    lines = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"unreadable DIEAREA: {line.strip()}")
                    header["die"] = numbers
                elif words[0] in wanted:
                    current = words[0]
                    header[current + " count"] = int(words[1])
                    lines = []
            elif words[:2] == ["END", current]:
                found[current] = " ".join(lines)
                current = None
            else:
                lines.append(line.strip())
    if current is not None:
        fail(f"section {current} has no END")
    for name in ["units", "die"] + sorted(wanted):
        if name not in header and name not in found:
            fail(f"no {name} in the DEF")
    return header, found


def statements(text, section, expected):
    items = [item.strip() for item in text.split(";") if item.strip()]
    for item in items:
        if not item.startswith("- "):
            fail(f"{section}: unreadable statement '{item[:80]}'")
    if len(items) != expected:
        fail(f"{section}: {len(items)} statements, the header says {expected}")
    return [item[2:].split() for item in items]


def connections(words):
    """Instance and pin pairs of a net statement, up to its first option"""
    pairs = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"net {words[0]}: unreadable connection near '{' '.join(words[index:index + 4])}'")
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def read_def(path, sizes):
    header, text = sections(path)
    units = header["units"]
    die = [value / units for value in header["die"]]

    components = {}
    for words in statements(text["COMPONENTS"], "COMPONENTS", header["COMPONENTS count"]):
        name, master = words[0], words[1]
        if master != BOND_PAD and not PAD_CELL.match(master):
            continue
        try:
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            orient = words[at + 4]
        except (ValueError, IndexError):
            fail(f"component {name}: unreadable placement")
        if master not in sizes:
            fail(f"component {name}: no size for {master} in the LEF files")
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        x0, y0 = x / units, y / units
        components[name] = {"name": name, "master": master, "box": (x0, y0, x0 + width, y0 + height)}

    ports = {}
    for words in statements(text["PINS"], "PINS", header["PINS count"]):
        if "NET" not in words or "DIRECTION" not in words:
            fail(f"pin {words[0]}: no NET or DIRECTION")
        net = words[words.index("NET") + 1]
        ports[net] = (words[0], words[words.index("DIRECTION") + 1].lower())

    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        for words in statements(text[section], section, header[section + " count"]):
            for instance, pin in connections(words):
                if instance in components:
                    nets.setdefault((instance, pin), []).append(words[0])
    return die, components, ports, nets


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pad_rows(die, components, ports, nets):
    pads = [item for item in components.values() if PAD_CELL.match(item["master"])]
    bonds = [item for item in components.values() if item["master"] == BOND_PAD]
    if not pads:
        fail("no sg13g2_IOPad cells in the DEF")

    used = {}
    rows = []
    for pad in pads:
        side = side_of(pad["box"], die)
        on_pad = [bond for bond in bonds if touches(bond["box"], pad["box"]) and side_of(bond["box"], die) == side]
        if len(on_pad) != 1:
            fail(f"pad {pad['name']}: {len(on_pad)} bond pads on it, not one")
        bond = on_pad[0]
        if bond["name"] in used:
            fail(f"bond pad {bond['name']} sits on both {used[bond['name']]} and {pad['name']}")
        used[bond["name"]] = pad["name"]
        bond_nets = nets.get((bond["name"], "pad"), [])
        if len(bond_nets) != 1:
            fail(f"bond pad {bond['name']}: on {len(bond_nets)} nets, not one")
        net = bond_nets[0]

        rail = SUPPLY_RAIL.get(pad["master"])
        if rail:
            if net != rail:
                fail(f"supply pad {pad['name']} ({pad['master']}): its bond pad is on {net}, not {rail}")
            carries, direction = rail, "supply"
        else:
            if nets.get((pad["name"], "pad")) != [net]:
                fail(f"pad {pad['name']}: its pad pin and its bond pad {bond['name']} are not on one net")
            if net not in ports:
                fail(f"pad {pad['name']}: net {net} reaches no port")
            carries, direction = ports[net]
        box = bond["box"]
        rows.append({
            "side": side,
            "pad": pad["name"],
            "cell": pad["master"],
            "carries": carries,
            "direction": direction,
            "bond": bond["name"],
            "x": (box[0] + box[2]) / 2,
            "y": (box[1] + box[3]) / 2,
        })

    unused = sorted(bond["name"] for bond in bonds if bond["name"] not in used)
    if unused:
        fail(f"bond pads on no pad: {', '.join(unused)}")

    ordered = []
    for side, (axis, descending) in SIDE_ORDER.items():
        side_rows = sorted((row for row in rows if row["side"] == side), key=lambda row: row[axis], reverse=descending)
        for position, row in enumerate(side_rows, 1):
            row["position"] = position
            ordered.append(row)
    return ordered


def write_table(rows, out, source, run):
    columns = [("side", "side"), ("position", "order"), ("pad", "pad instance"), ("cell", "pad cell"),
               ("carries", "signal or supply"), ("direction", "dir"), ("bond", "bond pad"),
               ("x", "bond x (um)"), ("y", "bond y (um)")]
    cells = [[title for _, title in columns]]
    for row in rows:
        cells.append([f"{row[key]:.3f}" if key in ("x", "y") else str(row[key]) for key, _ in columns])
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    numeric = {"position", "x", "y"}

    made_from = f"{source} ({run})" if run else source
    text = [f"Generated by scripts/pad_table.py from {made_from}. Edit the generator, not this file.", ""]
    text.append("Pads along each side in placing order (west from north to south, east from south to north,")
    text.append("north and south from west to east). Bond pad centers are die coordinates. Corners and I/O fillers are left out.")
    text.append("")
    for number, line in enumerate(cells):
        text.append("  ".join(value.rjust(width) if columns[index][0] in numeric and number else value.ljust(width)
                              for index, (value, width) in enumerate(zip(line, widths))).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    text.append("")
    text.append("Supply pads per side")
    for side in SIDE_ORDER:
        counts = {rail: sum(1 for row in rows if row["side"] == side and row["carries"] == rail)
                  for rail in SUPPLY_RAIL.values()}
        signals = sum(1 for row in rows if row["side"] == side and row["direction"] != "supply")
        text.append(f"  {side:<6} {signals:>2} signal pads, " + ", ".join(f"{rail} {count}" for rail, count in counts.items()))
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def", help="final DEF of the chip")
    parser.add_argument("--lef", action="append", help="LEF with the pad and bond pad cells (default: the platform's)")
    parser.add_argument("--out", default="doc/tables/pad_list.txt")
    parser.add_argument("--run", default="", help="run that made the DEF, for the header line")
    args = parser.parse_args()

    lefs = args.lef or default_lefs()
    try:
        sizes = macro_sizes(lefs)
        die, components, ports, nets = read_def(args.def_file, sizes)
        rows = pad_rows(die, components, ports, nets)
    except (OSError, DefError) as error:
        print(f"pad_table: {error}", file=sys.stderr)
        return 1
    write_table(rows, args.out, args.def_file, args.run)
    print(f"pad_table: {len(rows)} pads written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
