#!/usr/bin/env python3
"""Formal proofs that the clock-gated units agree with release 3.0's at their outputs, run from tests/formal/<unit>/."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tarfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests/formal"
REFERENCE = "25b058d"
UNITS = ["merger", "queue", "window"]
TOOLS = {".sby": "sby", ".eqy": "eqy"}
# Unit parameters taken from the chip's own elaboration, never from the job
DESIGN_PARAMETERS = {"window": ["WINDOW_DEPTH"]}
ENTRY_WIRE = re.compile(r"(?:^|/)(u_core\.u_window|reference|candidate)\.g_entry\[(\d+)\]\.")
RESULTS = ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT")


class CheckError(Exception):
    pass


# Sources
def extract_reference(commit, work):
    """Release 3.0's rtl/ taken from git into the work folder."""
    found = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise CheckError(f"reference commit {commit} is not in the repository")
    folder = work / "reference"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    archive = work / "reference.tar"
    with archive.open("wb") as stream:
        run = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl"], stdout=stream, stderr=subprocess.PIPE)
    if run.returncode != 0:
        raise CheckError(f"git archive of {commit} failed: {run.stderr.decode().strip()}")
    with tarfile.open(archive) as tar:
        tar.extractall(folder, filter="data")
    archive.unlink()
    return folder / "rtl"


def kit_liberty():
    """Liberty views of the cells that evb_chip instantiates, so that the chip elaborates with them as black boxes."""
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set to read the kit's cells")
    cells = Path(flow_home) / "platforms/ihp-sg13g2/lib"
    srams = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    views = [cells / "sg13g2_stdcell_slow_1p08V_125C.lib", cells / "sg13g2_io_slow_1p08V_3p0V_125C.lib",
             srams / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
             srams / "RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"]
    missing = [str(view) for view in views if not view.is_file()]
    if missing:
        raise CheckError(f"missing kit views: {', '.join(missing)}")
    return views


def entry_counts(command, folder, listing):
    """Window entries per instance, from a yosys run that lists the entries' wires into LISTING."""
    run = subprocess.run(["yosys", "-q", "-p", command], cwd=folder, capture_output=True, text=True)
    if run.returncode != 0 or not listing.is_file():
        raise CheckError(f"elaboration in {folder} failed: {(run.stdout + run.stderr).strip()[-400:]}")
    indices = {}
    for line in listing.read_text().splitlines():
        found = ENTRY_WIRE.search(line)
        if found:
            indices.setdefault(found.group(1), set()).add(int(found.group(2)))
    counts = {}
    for instance, seen in indices.items():
        if seen != set(range(len(seen))):
            raise CheckError(f"{instance} in {folder} has entries {sorted(seen)}, not 0 to {len(seen) - 1}")
        counts[instance] = len(seen)
    return counts


def design_parameters(new_rtl, work):
    """WINDOW_DEPTH as the chip builds it: the number of window entries in evb_chip."""
    sources = sorted(str(path) for path in new_rtl.glob("*.sv"))
    if not sources:
        raise CheckError(f"{new_rtl} holds no RTL")
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "chip_entries.txt"
    listing.unlink(missing_ok=True)
    command = (f"read_liberty -lib {' '.join(map(str, kit_liberty()))}; "
               f"read_slang --ignore-assertions {' '.join(sources)} --top evb_chip; "
               f"tee -q -o {listing} select -list w:u_core.u_window.g_entry*")
    counts = entry_counts(command, work, listing)
    if "u_core.u_window" not in counts:
        raise CheckError("evb_chip elaborates with no window entry")
    return {"WINDOW_DEPTH": counts["u_core.u_window"]}


def set_parameters(folder, names, values):
    """Append the design's value of each parameter to every read_slang line of the unit's jobs."""
    overrides = " ".join(f"-G {name}={values[name]}" for name in names)
    for job in folder.iterdir():
        if job.suffix not in TOOLS:
            continue
        lines = job.read_text().splitlines()
        reads = [index for index, line in enumerate(lines) if line.lstrip().startswith("read_slang")]
        if not reads:
            raise CheckError(f"{job.name} has no read_slang line to take {', '.join(names)}")
        for index in reads:
            lines[index] = f"{lines[index]} {overrides}"
        job.write_text("\n".join(lines) + "\n")


def miter_depth(folder, job):
    """Window entries of the reference and the candidate as the job itself elaborates its miter."""
    setup = subprocess.run(["sby", "--setup", "-f", job.name], cwd=folder, capture_output=True, text=True)
    source = folder / job.stem / "src"
    if setup.returncode != 0 or not source.is_dir():
        raise CheckError(f"sby --setup of {job.name} failed: {(setup.stdout + setup.stderr).strip()[-400:]}")
    script = re.search(r"^\[script\](.*?)(?=^\[|\Z)", job.read_text(), re.S | re.M)
    reads = [line.strip() for line in script.group(1).splitlines() if line.strip().startswith("read_slang")] \
        if script else []
    if not reads:
        raise CheckError(f"{job.name} has no read_slang line")
    listing = source / "miter_entries.txt"
    listing.unlink(missing_ok=True)
    command = f"{'; '.join(reads)}; tee -q -o miter_entries.txt select -list w:reference.g_entry* w:candidate.g_entry*"
    return entry_counts(command, source, listing)


def unit_folders(required):
    """Every unit folder present, and a failure for each required one that is not."""
    present = sorted(path.name for path in FORMAL.iterdir() if path.is_dir()) if FORMAL.is_dir() else []
    missing = [unit for unit in required if unit not in present]
    return present, missing


def job_files(unit):
    jobs = sorted(path for path in (FORMAL / unit).iterdir() if path.suffix in TOOLS and path.is_file())
    if not jobs:
        raise CheckError(f"tests/formal/{unit} holds no job file (*.sby or *.eqy)")
    return jobs


def bounded_reason(job):
    """Why a job file would give only a bounded result, or None."""
    text = job.read_text()
    if job.suffix == ".sby":
        options = re.search(r"^\[options\](.*?)(?=^\[|\Z)", text, re.S | re.M)
        mode = re.search(r"^\s*mode\s+(\w+)", options.group(1), re.M) if options else None
        if mode is None:
            return "no mode in [options]"
        if mode.group(1) != "prove":
            return f"mode {mode.group(1)}"
    elif re.search(r"^\s*mode\s+bmc\b", text, re.M):
        return "a strategy in mode bmc"
    return None


def prepare(unit, reference_rtl, new_rtl, folder, parameters, patch=None):
    """WORK/<unit>/ with old/rtl, new/rtl (patched for a bad run) and a copy of the unit folder."""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(FORMAL / unit, folder)
    if unit in DESIGN_PARAMETERS:
        set_parameters(folder, DESIGN_PARAMETERS[unit], parameters)
    shutil.copytree(reference_rtl, folder / "old/rtl")
    shutil.copytree(new_rtl, folder / "new/rtl")
    if patch is not None:
        run = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder / "new"), "-i", str(patch)],
                             capture_output=True, text=True)
        if run.returncode != 0:
            raise CheckError(f"{patch.name} does not apply to the new RTL: {(run.stdout + run.stderr).strip()}")


# Runs
def read_status(run_folder):
    status = run_folder / "status"
    if status.is_file():
        words = status.read_text().split()
        return words[0] if words and words[0] in RESULTS else None

    # eqy leaves a file named after its result
    found = [result for result in RESULTS if (run_folder / result).is_file()]
    return found[0] if len(found) == 1 else None


def proof_length(run_folder, job):
    """Induction length or PDR frame count, read from the job and its logs."""
    log = run_folder / "logfile.txt"
    text = log.read_text(errors="replace") if log.is_file() else ""
    if "successful proof by k-induction" in text:
        depth = re.search(r"^\s*depth\s+(\d+)", job.read_text(), re.M)
        return f"k-induction {depth.group(1) if depth else 20}"
    frames = re.findall(r"engine_\d+: (\d+) :", text)
    if "Property proved" in text or ("pdr" in text and frames):
        return f"pdr frame {frames[-1]}" if frames else "pdr"
    failed = re.findall(r"failed assertion .* step (\d+)", text)
    if failed:
        return f"counterexample at step {min(map(int, failed))}"
    reached = re.findall(r"Checking assertions in step (\d+)", text)
    return f"step {max(map(int, reached))} reached" if reached else "-"


def counterexample(run_folder):
    return any(run_folder.rglob("*.vcd"))


def engine_of(job):
    text = job.read_text()
    engines = re.search(r"^\[engines\](.*?)(?=^\[|\Z)", text, re.S | re.M)
    if engines:
        lines = [line.strip() for line in engines.group(1).splitlines() if line.strip() and not line.startswith("#")]
        return "; ".join(lines) or "-"
    return "eqy" if job.suffix == ".eqy" else "-"


def run_job(folder, job, timeout):
    tool = TOOLS[job.suffix]
    name = job.stem
    run_folder = folder / name
    log = folder / f"{name}.log"
    command = [tool, "-f", job.name]
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            stream.write(f"{tool} could not start: {error}\n")
            return {"job": name, "engine": engine_of(job), "result": "ERROR", "length": "-", "seconds": 0.0,
                    "counterexample": False, "log": str(log)}
        try:
            process.wait(timeout=timeout)
            result = read_status(run_folder) or "ERROR"
            if process.returncode != 0 and result == "PASS":
                result = "ERROR"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            result = "TIMEOUT"
    seconds = time.monotonic() - start
    return {"job": name, "engine": engine_of(job), "result": result, "length": proof_length(run_folder, job),
            "seconds": round(seconds, 1), "counterexample": result == "FAIL" and counterexample(run_folder),
            "log": str(log)}


# Report
def table(rows, columns):
    cells = [[title for _, title in columns]] + [[str(row.get(key, "")) for key, _ in columns] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells)


def write_summary(out, name, lines, rows):
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{name}.txt").write_text("\n".join(lines) + "\n")
    (out / f"{name}.json").write_text(json.dumps(rows, indent=1) + "\n")


def main():
    global FORMAL
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", default=REFERENCE, help="commit of release 3.0's RTL")
    parser.add_argument("--new", default=str(ROOT / "rtl"), help="folder of the new RTL (default rtl/)")
    parser.add_argument("--require", nargs="*", default=UNITS, help="units whose proof must be present")
    parser.add_argument("--jobs", type=int, default=4, help="proof jobs at once")
    parser.add_argument("--timeout", type=float, default=600, help="seconds a job")
    parser.add_argument("--bad", action="store_true", help="run the bad_*.patch faults, each of which must fail")
    parser.add_argument("--work", help="work folder (default under --out)")
    parser.add_argument("--formal", default=str(FORMAL), help="folder of the unit folders (default tests/formal)")
    parser.add_argument("--out", default=str(ROOT / "build/checks/formal"))
    arguments = parser.parse_args()

    FORMAL = Path(arguments.formal).resolve()
    start = time.monotonic()
    out = Path(arguments.out).resolve()
    work = Path(arguments.work).resolve() if arguments.work else out / "work"
    mode = "bad" if arguments.bad else "proof"
    problems = []
    depths = []

    # Units, jobs and both RTLs
    tasks = []
    try:
        units, missing = unit_folders(arguments.require)
        problems += [f"tests/formal/{unit} is missing" for unit in missing]
        if not units:
            raise CheckError("no unit folder under tests/formal")
        new_rtl = Path(arguments.new).resolve()
        if not new_rtl.is_dir():
            raise CheckError(f"new RTL folder {new_rtl} does not exist")
        shutil.rmtree(work / mode, ignore_errors=True)
        reference_rtl = extract_reference(arguments.reference, work)
        parameters = design_parameters(new_rtl, work)
        for unit in units:
            jobs = job_files(unit)
            for job in jobs:
                reason = bounded_reason(job)
                if reason:
                    problems.append(f"{unit}/{job.name} is bounded ({reason}), which is no proof")
            if arguments.bad:
                patches = sorted((FORMAL / unit).glob("bad_*.patch"))
                if not patches:
                    problems.append(f"tests/formal/{unit} holds no bad_*.patch")
                for patch in patches:
                    folder = work / mode / unit / patch.stem
                    prepare(unit, reference_rtl, new_rtl, folder, parameters, patch)
                    # A "# Jobs:" line in the patch's header names the jobs that it is aimed at
                    named = re.search(r"^# Jobs:(.*)$", patch.read_text().split("\n---", 1)[0], re.M)
                    aimed = jobs
                    if named:
                        aimed = [job for job in jobs if job.stem in named.group(1).split()]
                        unknown = set(named.group(1).split()) - {job.stem for job in jobs}
                        if unknown or not aimed:
                            raise CheckError(f"{patch.name} names no job or unknown jobs {sorted(unknown)}")
                    tasks += [(unit, patch.stem, folder, folder / job.name) for job in aimed]
            else:
                folder = work / mode / unit
                prepare(unit, reference_rtl, new_rtl, folder, parameters)
                for job in jobs:
                    if unit == "window":
                        counts = miter_depth(folder, folder / job.name)
                        depth = parameters["WINDOW_DEPTH"]
                        wrong = {name: count for name, count in counts.items() if count != depth}
                        if wrong or set(counts) != {"reference", "candidate"}:
                            problems.append(f"window/{job.name} proves {counts} entries, evb_chip has {depth}")
                            continue
                        depths.append(f"window/{job.stem} {depth}")
                    tasks.append((unit, "", folder, folder / job.name))
    except CheckError as error:
        print(f"prove_gates: FAIL, {error}")
        write_summary(out, mode, [f"prove_gates: FAIL, {error}"], [])
        return 1

    print(f"prove_gates: {mode} runs of {len(tasks)} jobs in {', '.join(units)}, reference {arguments.reference}, "
          f"new RTL {new_rtl}, {arguments.jobs} at once, {arguments.timeout:g} s each")
    print(f"prove_gates: design parameters {', '.join(f'{name} {value}' for name, value in parameters.items())}"
          + (f"; entries in the miter: {', '.join(depths)}" if depths else ""))

    # Every job
    def one(task):
        unit, patch, folder, job = task
        row = run_job(folder, job, arguments.timeout)
        row["unit"] = unit
        row["patch"] = patch
        return row

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        rows = list(pool.map(one, tasks))

    # Verdicts
    if arguments.bad:
        for row in rows:
            row["expected"] = "FAIL"
        for unit, patch in sorted({(row["unit"], row["patch"]) for row in rows}):
            runs = [row for row in rows if row["unit"] == unit and row["patch"] == patch]
            caught = [row for row in runs if row["result"] == "FAIL" and row["counterexample"]]
            for row in runs:
                row["verdict"] = "caught" if row in caught else "-"
            if not caught:
                results = ", ".join(f"{row['job']} {row['result']}" for row in runs)
                problems.append(f"{unit}/{patch}.patch gave no counterexample ({results})")
        columns = [("unit", "unit"), ("patch", "bad patch"), ("job", "job"), ("engine", "engine"),
                   ("result", "result"), ("length", "depth"), ("seconds", "seconds"), ("verdict", "verdict")]
    else:
        for row in rows:
            if row["result"] != "PASS":
                problems.append(f"{row['unit']}/{row['job']}: {row['result']} ({row['length']}), log {row['log']}")
        columns = [("unit", "unit"), ("job", "job"), ("engine", "engine"), ("result", "result"),
                   ("length", "depth or induction length"), ("seconds", "seconds")]

    elapsed = time.monotonic() - start
    lines = [table(rows, columns), ""]
    lines += [f"prove_gates: {problem}" for problem in problems]
    lines.append(f"prove_gates: {'FAIL' if problems else 'PASS'}, {len(rows)} runs, {elapsed:.0f} s")
    print("\n".join(lines))
    write_summary(out, mode, lines, rows)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
