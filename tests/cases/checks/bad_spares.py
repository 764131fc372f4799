#!/usr/bin/env python3
"""Copies of a placed DEF with a spare group taken out or cut short, on clk_core or on a receive clock, and the spare
list run on them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "build/checks/bad_spares"
sys.path.insert(0, str(ROOT / "scripts"))

from spare_list import read_settings  # noqa: E402


def spare_list(layout, settings, limit, name, *extra):
    run = subprocess.run([sys.executable, str(ROOT / "scripts/spare_list.py"), "--def", str(layout), "--settings", str(settings),
                          "--max-distance", str(limit), "--out", str(OUT / f"{name}.txt"), *extra],
                         capture_output=True, text=True)
    (OUT / f"{name}.log").write_text(run.stdout + run.stderr)
    return run


def without(text, names):
    """The DEF without the named components and their pins on nets."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    entries = text[start:end].split(";")
    kept = [entry for entry in entries if not (entry.split()[:1] == ["-"] and entry.split()[1] in names)]
    text = text[:start] + ";".join(kept) + text[end:]
    for name in names:
        text = re.sub(rf"\s*\(\s*{re.escape(name)}\s+\S+\s*\)", "", text)
    return text


def moved(text, name):
    """The DEF with one component shifted by a site."""
    match = re.search(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)", text, re.M)
    return text[:match.start(2)] + str(int(match[2]) + 480) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default=str(ROOT / "build/flow/6_dplace.def"))
    parser.add_argument("--settings", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--used", help="a metal change's list of the spares it wired, for a layout that has one")
    args = parser.parse_args()
    used = ["--used", args.used] if args.used else []
    OUT.mkdir(parents=True, exist_ok=True)
    settings = read_settings(args.settings)
    limit = float(settings["SPARE_MAX_DISTANCE"])
    prefix = settings["SPARE_PREFIX"]
    flop = settings["SPARE_FLOPS"].split()[0]

    # The layout as placed must pass, and names its farthest register's
    # distance and the group that serves it. The bad copies are held to that
    # distance, so that taking out this group must fail them.
    good = spare_list(args.layout, args.settings, limit, "as_placed", *used)
    match = re.search(r"farthest clk_core register from a complete group: ([\d.]+) um, .*\(group (\d+)\)", good.stdout)
    if good.returncode != 0 or not match:
        print(f"bad_spares: the layout as placed does not pass the spare list (exit {good.returncode}), see {OUT / 'as_placed.log'}")
        print("0 passed, 1 failed")
        return 1
    reach, group = float(match[1]) + 1.0, int(match[2])
    text = Path(args.layout).read_text()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = re.findall(rf"^\s*-\s+({re.escape(prefix)}_{group:02d}_\S+)\s+(\S+)", components, re.M)
    members = [name for name, _ in cells]
    flops = [name for name, master in cells if master == flop]
    if not members or not flops:
        print(f"bad_spares: group {group} has no cells or no flop in {args.layout}")
        print("0 passed, 1 failed")
        return 1

    # A port's receive groups: the port with the fewest, so that taking out
    # its group leaves it with none, which must fail at any distance
    receive = {}
    for name, port, index, master in re.findall(rf"^\s*-\s+({re.escape(prefix)}_rx(\d+)_(\d+)_\S+)\s+(\S+)", components, re.M):
        receive.setdefault(int(port), {}).setdefault(int(index), []).append((name, master))
    if not receive:
        print(f"bad_spares: no receive spare group in {args.layout}")
        print("0 passed, 1 failed")
        return 1
    port = min(receive, key=lambda port: (len(receive[port]), port))
    port_cells = [cell for cells in receive[port].values() for cell in cells]
    port_flops = [next(name for name, master in cells if master == flop) for cells in receive[port].values()]

    cases = {"group_removed": (members, reach, f"group {group}"), "flop_removed": (flops[:1], reach, f"group {group}"),
             "receive_group_removed": ([name for name, _ in port_cells], limit, f"port {port}'s receive groups"),
             "receive_flop_removed": (port_flops, limit, f"a flop of each of port {port}'s receive groups")}
    misses = 0
    for name, (removed, bound, what) in cases.items():
        bad = OUT / f"{name}.def"
        bad.write_text(without(text, removed))
        run = spare_list(bad, args.settings, bound, name, *used)
        caught = run.returncode == 1 and re.search(r"^FAIL: .* over ", run.stdout, re.M)
        print(f"{name} ({what}, {len(removed)} cells, limit {bound:.1f} um): {'fails as it should' if caught else 'MISSED'} "
              f"(exit {run.returncode}, log {OUT / name}.log)")
        misses += not caught
        bad.unlink()

    # A spare cell moved by one site against the layout as placed
    bad = OUT / "cell_moved.def"
    bad.write_text(moved(text, members[0]))
    run = spare_list(bad, args.settings, limit, "cell_moved", "--placed-as", args.layout, *used)
    caught = run.returncode == 1 and re.search(r"^FAIL: the spare cells are not where they were placed", run.stdout, re.M)
    print(f"cell_moved ({members[0]}): {'fails as it should' if caught else 'MISSED'} (exit {run.returncode}, log {OUT / 'cell_moved'}.log)")
    misses += not caught
    bad.unlink()
    checks = len(cases) + 1

    # A list of the spares in use that leaves one out, or names a free one
    if args.used:
        listed = Path(args.used).read_text().splitlines()
        free = next(name for name in members if name not in {line.split()[0] for line in listed})
        for name, lines in {"use_unlisted": listed[1:], "free_listed": listed + [f"{free} NAND2 that was never wired"]}.items():
            bad = OUT / f"{name}.txt"
            bad.write_text("\n".join(lines) + "\n")
            run = spare_list(args.layout, args.settings, limit, name, "--used", str(bad))
            caught = run.returncode != 0 and "spares in use but not in" in run.stderr
            print(f"{name}: {'fails as it should' if caught else 'MISSED'} (exit {run.returncode}, log {OUT / name}.log)")
            misses += not caught
            checks += 1
            bad.unlink()
    print(f"{checks - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
