#!/usr/bin/env python3
"""Pin-by-pin comparison of two RTLs of evb_chip under the locked testbench: every change of every port, with its
time, from release 3.0's RTL and from the new RTL, on every bench run of both grades."""

import argparse
import filecmp
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAM_FILES = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
HARNESS = ROOT / "tests/pins/evb_pins_tb.sv"
TOP = "evb_pins_tb"
DESIGNS = ["design.json", "design_111.json"]
REFERENCE = "25b058d"
SIMULATE = os.environ.get("SIMULATE", str(ROOT / "tools/simulate.sh"))


class CheckError(Exception):
    pass


# Runs
def bench_runs(design_path, only):
    """Every run of the design file's bench at its core period, and the marker-only idle cases beside them."""
    design = json.loads(design_path.read_text())
    period = float(design["clocks"][0]["period_ns"])
    entries = [shlex.split(entry) for entry in design["bench"]["plusargs"]]

    # The marker-only workload has a case folder of its own at each grade,
    # named as the case generator names it
    idle = "tests/cases/idle" if period == 10.0 else f"tests/cases/idle_{int(1000 / period)}"
    if (ROOT / idle).is_dir():
        tests = sorted(path.name for path in (ROOT / idle).iterdir() if path.is_dir())
        if not tests:
            raise CheckError(f"{idle} holds no case")
        entries += [[f"+test={test}", f"+cases={idle}"] for test in tests]

    runs = []
    for words in entries:
        test = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
        if test is None:
            raise CheckError(f"{design_path.name}: a bench run without +test= ({' '.join(words)})")
        if only and test not in only:
            continue
        seed = next((word[len("+verilator+seed+"):] for word in words if word.startswith("+verilator+seed+")), "1")
        cases = next((word[len("+cases="):] for word in words if word.startswith("+cases=")), "tests/cases")
        name = f"{period:g}ns/{test}" if not Path(cases).name.startswith("idle") else f"{period:g}ns/idle_{test}"
        run = {"name": name, "test": test, "seed": seed, "start": [], "plusargs": words + [f"+period_ns={period:g}"]}

        # A run that sign-off starts from random registers starts so here too,
        # from the same draw in both RTLs, and once more from X
        if "+verilator+rand+reset+2" in words:
            runs.append({**run, "name": f"{name}_from_x"})
            run["start"] = ["--random-start", f"evb_chip:{seed}"]
        runs.append(run)
    return period, runs


# Sources
def extract_reference(commit, out):
    """Release 3.0's RTL and its file list, taken from git into the build folder."""
    found = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise CheckError(f"reference commit {commit} is not in the repository")
    folder = out / "reference"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    archive = out / "reference.tar"
    with archive.open("wb") as stream:
        run = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "design.json"], stdout=stream,
                             stderr=subprocess.PIPE, text=False)
    if run.returncode != 0:
        raise CheckError(f"git archive of {commit} failed: {run.stderr.decode().strip()}")
    with tarfile.open(archive) as tar:
        tar.extractall(folder, filter="data")
    archive.unlink()
    names = json.loads((folder / "design.json").read_text())["files"]
    return folder / "rtl", names


def patched_copy(rtl, patch, out):
    """A copy of the new RTL with the patch applied."""
    folder = out / "patched"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder / "rtl")
    run = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch.resolve())],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"{patch} does not apply to {rtl}: {(run.stdout + run.stderr).strip()}")
    return folder / "rtl"


def design_sources(rtl, names):
    """The design file list resolved against an RTL folder."""
    files = []
    for name in names:
        if not name.startswith("rtl/"):
            raise CheckError(f"design file {name} is outside rtl/")
        files.append(rtl / name[len("rtl/"):])
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing RTL files: {', '.join(missing)}")
    return files


def chip_ports(files):
    """Direction and name of every port of evb_chip, in order."""
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        header = re.search(r"\bmodule\s+evb_chip\b[^(]*\((.*?)\);", text, re.S)
        if header:
            ports = re.findall(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?:,|$)", header[1].strip())
            if not ports:
                raise CheckError(f"no ports read from evb_chip in {path}")
            return ports
    raise CheckError("no module evb_chip among the RTL files")


def harness_ports():
    """Ports whose every change the harness writes."""
    text = HARNESS.read_text()
    changes = re.findall(r"always @\(tb\.dut\.(\w+)\) \$fstrobe\(record, \"%0d (\w+) %b\"", text)
    start = re.findall(r"^\s*\$fstrobe\(record, \"%0d (\w+) %b\", \$time, tb\.dut\.(\w+)\);", text, re.M)
    if any(a != b for a, b in changes + start):
        raise CheckError(f"{HARNESS.name} writes a port under another port's name")
    return {name for name, _ in changes} & {name for name, _ in start}


def file_list(design, out, name):
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    files = list(design) + [ROOT / "tb/cells/kit_cells.sv"] + [KIT / path for path in SRAM_FILES]
    files += [ROOT / path for path in bench["files"]] + [HARNESS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing files: {', '.join(missing)}")
    listing = out / f"{name}.f"
    listing.write_text("".join(f"+incdir+{ROOT / folder}\n" for folder in bench["inc"])
                       + "".join(f"{path}\n" for path in files))
    return listing


# Simulation
def simulate(side, listing, run, out, timeout):
    """One bench run on one RTL; the result holds its record or the reason for none."""
    folder = out / side / run["name"].replace("/", "_")
    folder.mkdir(parents=True, exist_ok=True)
    record = folder / "pins.txt"
    record.unlink(missing_ok=True)
    command = [SIMULATE, "--define", "FUNCTIONAL", *run["start"], str(listing), TOP, run["seed"], *run["plusargs"],
               f"+pins={record}"]
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    result = {"record": record, "log": folder / "run.log", "problem": None, "ended": False}
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                              env={**os.environ, "SIM_BUILD_THREADS": "1"})
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        result["log"].write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        result["problem"] = f"ran past {timeout:g} s"
        return result
    result["ended"] = True
    result["log"].write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    if done.returncode != 0:
        result["problem"] = f"simulator exit {done.returncode}"
    elif any(line.startswith("BENCH FAIL") for line in lines):
        result["problem"] = next(line for line in lines if line.startswith("BENCH FAIL"))
    elif not lines or lines[-1].strip() != "BENCH PASS":
        result["problem"] = "no BENCH PASS as the last line"
    if not record.is_file() or record.stat().st_size == 0:
        result["problem"] = (result["problem"] + ", " if result["problem"] else "") + "no pin record"
    return result


# Comparison
def settled_steps(path, ports):
    """The record as time steps, each with the ports that settled at a new value in it."""
    held = {}
    step_time = None
    step = {}
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or words[1] not in ports:
                raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
            moment = int(words[0])
            if moment != step_time:
                if step_time is not None and moment < step_time:
                    raise CheckError(f"{path}:{number}: time goes back")
                changed = {pin: value for pin, value in step.items() if held.get(pin) != value}
                held.update(changed)
                if changed:
                    yield step_time, changed
                step_time = moment
                step = {}
            step[words[1]] = words[2]
    changed = {pin: value for pin, value in step.items() if held.get(pin) != value}
    if changed:
        yield step_time, changed


def check_record(path, ports):
    """A record that every line of which reads, and that gives every port at time 0."""
    pattern = re.compile(rb"(?:\d+ (?:" + b"|".join(name.encode() for name in ports) + rb") [01xz]+\n)*")
    text = path.read_bytes()
    if not pattern.fullmatch(text):
        end = pattern.match(text).end()
        number = text.count(b"\n", 0, end) + 1
        line = text[end:].split(b"\n", 1)[0].decode(errors="replace")
        raise CheckError(f"{path}:{number}: unreadable line {line!r}")
    opening = re.match(rb"(?:0 \w+ [01xz]+\n)*", text)[0]
    if {line.split()[1].decode() for line in opening.splitlines()} != set(ports):
        raise CheckError(f"{path} does not give every port at time 0")
    return text.count(b"\n")


def first_difference(reference, new, ports):
    """None when the two records hold the same changes; else the first pin, time and both values."""
    order = {name: index for index, name in enumerate(ports)}
    held = {}
    streams = (settled_steps(reference, ports), settled_steps(new, ports))
    while True:
        old_step, new_step = (next(stream, None) for stream in streams)
        if old_step == new_step:
            if old_step is None:
                return None
            held.update(old_step[1])
            continue

        # A port that changed at this time in one record only, or to another value
        moment = min(step[0] for step in (old_step, new_step) if step)
        old_changes = old_step[1] if old_step and old_step[0] == moment else {}
        new_changes = new_step[1] if new_step and new_step[0] == moment else {}
        for pin in sorted(set(old_changes) | set(new_changes), key=order.get):
            old = old_changes.get(pin, held.get(pin, "none"))
            value = new_changes.get(pin, held.get(pin, "none"))
            if old != value:
                bits = [index for index in range(len(old))
                        if len(old) == len(value) and old[-1 - index] != value[-1 - index]]
                name = f"{pin}[{bits[0]}]" if len(old) > 1 and bits else pin
                return name, moment, old, value
        raise CheckError(f"records of {reference} and {new} part without a difference at {moment} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", default=REFERENCE, help="commit of the reference RTL")
    parser.add_argument("--new", default=str(ROOT / "rtl"), help="folder of the new RTL")
    parser.add_argument("--patch", help="apply this patch to a copy of the new RTL first")
    parser.add_argument("--design", action="append", help="design file whose bench runs are taken (default both "
                        "grades)")
    parser.add_argument("--period-ns", type=float, help="only the grade of this core period")
    parser.add_argument("--only", action="append", help="only this test")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=600, help="seconds a run")
    parser.add_argument("--keep", action="store_true", help="keep records that compare equal")
    parser.add_argument("--out", default=str(ROOT / "build/checks/pins"))
    arguments = parser.parse_args()

    start = time.monotonic()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        # Runs of each grade
        runs = []
        for name in arguments.design or DESIGNS:
            period, grade_runs = bench_runs(ROOT / name, arguments.only)
            if arguments.period_ns is not None and abs(period - arguments.period_ns) > 1e-6:
                continue
            runs += grade_runs
        if not runs:
            raise CheckError("no bench runs selected")
        for test in arguments.only or []:
            if not any(run["test"] == test for run in runs):
                raise CheckError(f"no bench run of test {test}")

        # Both RTLs and their ports
        reference_rtl, reference_names = extract_reference(arguments.reference, out)
        new_rtl = Path(arguments.new).resolve()
        if not new_rtl.is_dir():
            raise CheckError(f"new RTL folder {new_rtl} does not exist")
        if arguments.patch:
            new_rtl = patched_copy(new_rtl, Path(arguments.patch), out)
        new_names = json.loads((ROOT / "design.json").read_text())["files"]
        reference_files = design_sources(reference_rtl, reference_names)
        new_files = design_sources(new_rtl, new_names)
        ports = chip_ports(reference_files)
        if chip_ports(new_files) != ports:
            raise CheckError("evb_chip's ports differ between the two RTLs")
        unwatched = [name for _, name in ports if name not in harness_ports()]
        if unwatched:
            raise CheckError(f"{HARNESS.name} does not record {', '.join(unwatched)}")
        pin_names = [name for _, name in ports]
        listings = {"reference": file_list(reference_files, out, "reference"),
                    "new": file_list(new_files, out, "new")}
    except CheckError as error:
        print(f"compare_pins: FAIL, {error}")
        return 1
    print(f"compare_pins: reference {arguments.reference} against {new_rtl}"
          + (f" with {arguments.patch}" if arguments.patch else ""))
    print(f"compare_pins: {len(runs)} runs on each RTL, {len(pin_names)} ports of evb_chip")

    # Every run on both RTLs
    jobs = [(side, run) for run in runs for side in ("reference", "new")]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job[0], listings[job[0]], job[1], out, arguments.timeout),
                                jobs))
    results = {(side, run["name"]): result for (side, run), result in zip(jobs, results)}
    print(f"compare_pins: {len(jobs)} simulations in {time.monotonic() - start:.0f} s")

    # Records, run by run
    failures = 0
    for run in runs:
        reference = results[("reference", run["name"])]
        new = results[("new", run["name"])]
        problems = [f"{side} RTL: {result['problem']} (log {result['log']})"
                    for side, result in (("reference", reference), ("new", new)) if result["problem"]]
        difference = None
        lines = 0
        for side, result in (("reference", reference), ("new", new)):
            if result["ended"] and result["record"].is_file() and result["record"].stat().st_size:
                try:
                    lines = check_record(result["record"], pin_names)
                except CheckError as error:
                    problems.append(f"{side} RTL: {error}")
        # A run cut short leaves a partial record, which is not compared
        if reference["ended"] and new["ended"] and reference["record"].is_file() and new["record"].is_file() \
                and not filecmp.cmp(reference["record"], new["record"], shallow=False):
            # Changes within one time step may be written in another order
            try:
                difference = first_difference(reference["record"], new["record"], pin_names)
            except CheckError as error:
                problems.append(str(error))
        if difference:
            pin, moment, old, value = difference
            problems.insert(0, f"first difference {pin} at {moment / 1000:.3f} ns: {old} in the reference, "
                            f"{value} in the new RTL")
        if problems:
            failures += 1
            verdict = "DIFFERS" if difference else "FAILS"
            print(f"compare_pins: {run['name']} {verdict}: " + "; ".join(problems))
            continue
        print(f"compare_pins: {run['name']} identical, {lines} record lines")
        if not arguments.keep:
            reference["record"].unlink()
            new["record"].unlink()

    seconds = time.monotonic() - start
    if failures:
        print(f"compare_pins: FAIL, {failures} of {len(runs)} runs differ or did not run ({seconds:.0f} s)")
        return 1
    print(f"compare_pins: PASS, every port of evb_chip identical on all {len(runs)} runs ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
