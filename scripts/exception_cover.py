#!/usr/bin/env python3
"""What each timing exception of a mode covers on the routed layout"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

EXCEPTION = re.compile(
    r"^\s*(set_case_analysis|set_false_path|set_max_delay|set_min_delay|"
    r"set_multicycle_path|set_disable_timing|set_clock_groups|set_clock_sense|"
    r"set_sense|create_generated_clock)\b")

# Checks inside one clock that an exception may change, with what stands for
# them. The DAQ multicycles compare each output with the tx_clk edge that its
# own clk_core edge makes.
PROVEN_INSIDE = {
    r"^(tx_data\[\d+\]|tx_valid)$":
        "testbench assertion that no DAQ output changes while tx_clk is high",
}
DAQ_PORT = re.compile(r"^(tx_data\[\d+\]|tx_valid)$")

# tx_clk is clk_core inverted, so the two count as one clock
FAMILY = {"tx_clk": "clk_core"}

CAPTURE_FLOP = re.compile(r"^u_core\.u_rx(\d)\.(rise|fall)_(data\[\d\]|frame)\$.*/D$")
CAPTURE_COUNT = 40

TOLERANCE_NS = 0.001


def exception_lines(sdc):
    found = []
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            match = EXCEPTION.match(line)
            if not match:
                continue
            if match.group(1) == "create_generated_clock" and "get_pins" not in line:
                continue
            found.append((number, line.strip()))
    return found


def points(text):
    """The -from, -through and -to part of a path exception"""
    words = re.sub(r"^\S+", "", text)
    words = re.sub(r"-(setup|hold|ignore_clock_latency)\b", "", words)
    words = re.sub(r"(^|\s)-?[\d.]+(?=\s)", " ", words)
    return " ".join(words.split())


def write_variant(sdc, drop, path):
    with open(sdc) as handle:
        lines = handle.readlines()
    for number in drop:
        lines[number - 1] = "# dropped: " + lines[number - 1]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.writelines(lines)


def time_layout(args, sdc, out):
    env = dict(os.environ, EVB_LAYOUT=args.layout, EVB_CORNER=args.corner,
               EVB_SPEF=args.spef, EVB_SDC=sdc, EVB_OUT=out)
    with open(os.path.join(out, "timer.log"), "w") as log:
        status = subprocess.run(
            [args.timer, "-exit", "-no_init", "-no_splash", "-threads", "1",
             "scripts/exception_cover.tcl"],
            env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    paths = os.path.join(out, "paths.tsv")
    if status != 0 or not os.path.exists(paths):
        raise RuntimeError(f"timer failed on {sdc}, see {out}/timer.log")
    return read_paths(paths)


def read_paths(path):
    """(min or max, endpoint) -> {(start clock, end clock, kind): (slack, edge, startpoint)}"""
    ends = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise RuntimeError(f"unread line in {path}: {line!r}")
            min_max, endpoint, start, start_clock, end_clock, kind, edge, slack = fields
            ends[(min_max, endpoint)][(start_clock, end_clock, kind)] = (float(slack), edge, start)
    return ends


def differs(rows, other):
    if rows.keys() != other.keys():
        return True
    return any(abs(rows[key][0] - other[key][0]) > TOLERANCE_NS for key in rows)


# An endpoint is covered by a line when its worst path of some path group
# changes without the line: another clock pair or kind of check, or a slack
# that moves by more than 1 ps. The tolerance is there because a constant on
# scan_en moves slacks by a few tenths of a picosecond through slews alone.
def covered_by(full, without):
    covered = collections.defaultdict(set)
    for key in set(full) | set(without):
        if differs(full.get(key, {}), without.get(key, {})):
            covered[key[1]].add(key[0])
    return covered


def inside_one_clock(clocks):
    start, end, kind = clocks
    if "-" in (start, end):
        return False
    return FAMILY.get(start, start) == FAMILY.get(end, end)


def pattern(name):
    return re.sub(r"\d+", "N", name)


def proof_of(endpoint):
    return [reason for rule, reason in PROVEN_INSIDE.items() if re.match(rule, endpoint)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--sdc", help="default: constraints/MODE.sdc")
    parser.add_argument("--layout", default="build/flow/final.def")
    parser.add_argument("--spef", default="build/signoff/evb/parasitics/slow_1p08V_125C.spef")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--out", default="build/exc/cover")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--endpoints", action="store_true",
                        help="write the endpoints that each line covers to LINE/covered.tsv")
    args = parser.parse_args()
    sdc = args.sdc or f"constraints/{args.mode}.sdc"
    out = os.path.join(args.out, args.mode)

    exceptions = exception_lines(sdc)
    if not exceptions:
        print(f"no exception found in {sdc}")
        return 1
    cases = [number for number, text in exceptions if text.startswith("set_case_analysis")]
    paths = [(number, text) for number, text in exceptions if number not in cases]

    # Variants: every line alone, setup and hold lines on the same points
    # together, and every path exception at once
    variants = {"all": [], "paths": [number for number, _text in paths]}
    for number, _text in exceptions:
        variants[f"line{number}"] = [number]
    partner = {}
    by_points = collections.defaultdict(list)
    for number, text in paths:
        by_points[points(text)].append(number)
    for group in by_points.values():
        if len(group) == 2:
            name = "pair" + "_".join(str(number) for number in group)
            variants[name] = group
            for number in group:
                partner[number] = name
    for name, drop in variants.items():
        os.makedirs(os.path.join(out, name), exist_ok=True)
        write_variant(sdc, drop, os.path.join(out, name, f"{args.mode}.sdc"))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {name: pool.submit(time_layout, args, os.path.join(out, name, f"{args.mode}.sdc"),
                                  os.path.join(out, name))
                for name in variants}
        timed = {name: job.result() for name, job in jobs.items()}

    full = timed["all"]
    setup_ends = {end for (min_max, end) in full if min_max == "max"}
    hold_ends = {end for (min_max, end) in full if min_max == "min"}
    print(f"{args.mode}: {sdc}, {args.layout}, {args.spef}, {args.corner} corner")
    print(f"timed endpoints: {len(setup_ends)} setup, {len(hold_ends)} hold")

    # What each line covers
    excepted = set()
    for number, text in exceptions:
        covered = covered_by(full, timed[f"line{number}"])
        excepted |= set(covered)
        if args.endpoints:
            with open(os.path.join(out, f"line{number}", "covered.tsv"), "w") as listing:
                for end in sorted(covered):
                    listing.write(f"{end}\t{','.join(sorted(covered[end]))}\n")
        setup = sum(1 for sides in covered.values() if "max" in sides)
        hold = sum(1 for sides in covered.values() if "min" in sides)
        print(f"\n{sdc}:{number}: {text}")
        print(f"  covers {len(covered)} endpoints ({setup} setup, {hold} hold)")
        for group, count in sorted(collections.Counter(pattern(end) for end in covered).items()):
            print(f"    {count:5d}  {group}")
        if number in partner:
            together = covered_by(full, timed[partner[number]])
            print(f"  with its partner ({partner[number]}): {len(together)} endpoints")
        if number in cases:
            without = timed[f"line{number}"]
            removed = collections.Counter()
            for key in covered:
                for side in covered[key]:
                    for clocks in without.get((side, key), {}).keys() - full.get((side, key), {}).keys():
                        removed[(side,) + clocks] += 1
            for (side, start, end, kind), count in sorted(removed.items()):
                print(f"  removes {count:5d} worst {side} paths {start} to {end} ({kind})")
        proofs = {reason for end in covered for reason in proof_of(end)}
        for reason in sorted(proofs):
            print(f"  inside one clock, rests on the {reason}")

    faults = []

    # Checks inside one clock, with the case analysis in and every path
    # exception out, must come back unchanged unless they have a proof. A
    # setup or hold line alone is not judged, because half of a multicycle
    # pair shifts the other half's edge.
    bare = timed["paths"]
    for (side, end), rows in bare.items():
        for clocks, (slack, _edge, _start) in rows.items():
            if not inside_one_clock(clocks):
                continue
            kept = full.get((side, end), {}).get(clocks)
            if kept is not None and abs(kept[0] - slack) <= TOLERANCE_NS:
                continue
            if not proof_of(end):
                faults.append(f"{side} check {clocks[0]} to {clocks[1]} at {end} is changed")
            elif kept is None or (side == "max" and kept[0] > slack + TOLERANCE_NS) \
                    or (side == "min" and abs(kept[0] - slack) > TOLERANCE_NS):
                faults.append(f"{side} check at {end} is loosened")

    # Input window on every capture flop
    if args.mode == "func":
        captured = set()
        for (side, end), rows in full.items():
            match = CAPTURE_FLOP.match(end)
            if not match:
                continue
            clock = f"rx_clk{match.group(1)}"
            if (clock, clock, "check") in rows:
                captured.add((side, end))
        for side in ("max", "min"):
            count = sum(1 for key in captured if key[0] == side)
            print(f"\ninput window, {side}: {count} capture flops timed against their board clock")
            if count != CAPTURE_COUNT:
                faults.append(f"{count} of {CAPTURE_COUNT} capture flops have their {side} window")

    # DAQ window against the same tx_clk edge
    daq = sorted(end for (side, end) in full
                 if side == "max" and DAQ_PORT.match(end) and args.mode == "func")
    for end in daq:
        for side in ("max", "min"):
            rows = full.get((side, end), {})
            if ("clk_core", "tx_clk", "output") not in rows:
                faults.append(f"{end} has no {side} output check against tx_clk")
    if daq:
        worst = min(full[("max", end)][("clk_core", "tx_clk", "output")][0] for end in daq)
        loose = min(bare[("max", end)][("clk_core", "tx_clk", "output")][0] for end in daq)
        print(f"DAQ pins: {len(daq)}, worst setup slack {worst:.3f} ns with the multicycles, "
              f"{loose:.3f} ns without them")

    # Crossings keep their bound and have no hold check
    crossings = collections.Counter()
    for (side, end), rows in full.items():
        for clocks in rows:
            if "-" in clocks[:2] or inside_one_clock(clocks):
                continue
            crossings[(side,) + clocks] += 1
            if side == "max" and clocks[2] != "bound":
                faults.append(f"crossing {clocks[0]} to {clocks[1]} at {end} has no bound")
            if side == "min":
                faults.append(f"crossing {clocks[0]} to {clocks[1]} at {end} keeps a hold check")
    for (side, start, end, kind), count in sorted(crossings.items()):
        print(f"crossing {start} to {end}: {count} endpoints, {side} {kind}")

    print(f"\nexcepted endpoints, any line: {len(excepted)}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{len(exceptions)} exceptions, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
