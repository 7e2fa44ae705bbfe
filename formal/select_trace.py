#!/usr/bin/env python3
# =============================================================================
# select_trace.py    Bench traces of two selector copies compared
# =============================================================================

"""Build the bench once for each selector copy and compare every run.

Exit status 0 when every run prints the same lines on both builds, 1 when a
run differs, 2 when a build or a run could not finish.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SELECTOR = "rtl/fcd_peel_select.sv"
RUN_SECONDS = 300

# -----------------------------------------------------------------------------
# Source snapshot
# -----------------------------------------------------------------------------

# Both builds and all runs read one copy of the sources and test vectors, so
# that an edit in the work tree during the comparison cannot reach only one
# of the builds.
def snapshot(design, folder, copies):
    if folder.exists():
        shutil.rmtree(folder)
    bench = design["bench"]
    for name in ["design.json", *design["files"], *bench["files"]]:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, folder / name)
    for name in bench["data"]:
        shutil.copytree(name, folder / name)
    for label, path in copies.items():
        target = folder / "selector" / label / "fcd_peel_select.sv"
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, target)
    return json.loads((folder / "design.json").read_text())


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# Flags of the sign-off bench build
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "--prefix", "Vbench", "-o", "bench",
]


def macro_models(design):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [kit / f"{name}.v" for name in design["macros"]]
    files.append(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files.append(kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return files


def build(design, source, label, folder, extra, threads):
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    if SELECTOR not in design["files"]:
        print(f"{SELECTOR} is not in design.json")
        return None
    selector = f"selector/{label}/fcd_peel_select.sv"
    rtl = [selector if name == SELECTOR else name for name in design["files"]]
    command = ["verilator", *VERILATOR_FLAGS,
               "--top-module", bench["top"], "--Mdir", str(folder.resolve() / "obj"),
               "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               *[str(path) for path in macro_models(design)],
               *extra, *rtl, *bench["files"]]
    (folder / "build.cmd").write_text(f"cd {source.resolve()} && {shlex.join(command)}\n")
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build of {label} failed, see {folder / 'build.log'}")
        return None
    return folder.resolve() / "obj" / "bench"


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Wall-clock lines of the simulator report differ from run to run
def run(binary, source, plusargs, period, log):
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=source, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = ""
        status = "timeout"
    lines = [line for line in text.splitlines() if not line.startswith("- Verilator:")]
    Path(log).write_text(shlex.join(command) + "\n" + "\n".join(lines) + "\n")
    return status, lines


def verdict(lines):
    found = [line.split(":")[0] for line in lines if line.startswith("BENCH ")]
    return found[-1] if found else None


def compare(lines_a, lines_b):
    for number, (a, b) in enumerate(zip(lines_a, lines_b), start=1):
        if a != b:
            return number, a, b
    if len(lines_a) != len(lines_b):
        number = min(len(lines_a), len(lines_b)) + 1
        return number, "(end)" if number > len(lines_a) else lines_a[number - 1], \
            "(end)" if number > len(lines_b) else lines_b[number - 1]
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--extra", action="append", default=[],
                        help="model or probe file added to both builds")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("reference", help="selector copy A, module fcd_peel_select")
    parser.add_argument("candidate", help="selector copy B, module fcd_peel_select")
    args = parser.parse_args()

    copies = {"reference": args.reference, "candidate": args.candidate}
    source = args.work / "source"
    design = snapshot(json.loads(Path("design.json").read_text()), source, copies)
    extra = [str(Path(name).resolve()) for name in args.extra]
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]

    binaries = {}
    for label, path in copies.items():
        print(f"building {label} from {path} (sha256 {digest(path)})", flush=True)
        binaries[label] = build(design, source, label, args.work / label, extra, args.threads)
        if binaries[label] is None:
            return 2

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for entry in plusargs:
            for label, binary in binaries.items():
                log = args.work / label / f"run.{run_name(entry)}.log"
                jobs[entry, label] = pool.submit(run, binary, source, entry, period, log)

    print()
    print(f"{'run':70s} {'lines':>7s} {'select':>7s} {'trace':>7s}  {'bench A':10s} {'bench B':10s} result")
    differ = 0
    broken = 0
    for entry in plusargs:
        status_a, lines_a = jobs[entry, "reference"].result()
        status_b, lines_b = jobs[entry, "candidate"].result()
        verdict_a = verdict(lines_a)
        verdict_b = verdict(lines_b)
        select = sum(line.startswith("SELECT ") for line in lines_b)
        trace = sum(line.startswith("TRACE ") for line in lines_b)
        difference = compare(lines_a, lines_b)
        if verdict_a is None or verdict_b is None or select == 0 or trace == 0:
            result = "NOT RUN"
            broken += 1
        elif difference:
            result = f"DIFFER at line {difference[0]}"
            differ += 1
        else:
            result = "same"
        print(f"{run_name(entry):70s} {len(lines_b):7d} {select:7d} {trace:7d}  "
              f"{str(verdict_a):10s} {str(verdict_b):10s} {result}")
        if difference and result.startswith("DIFFER"):
            print(f"    A: {difference[1]}")
            print(f"    B: {difference[2]}")

    print()
    if broken:
        print(f"SELECT TRACE ERROR: {broken} of {len(plusargs)} runs gave no verdict or no trace")
        return 2
    if differ:
        print(f"SELECT TRACE DIFFER: {differ} of {len(plusargs)} runs")
        return 1
    print(f"SELECT TRACE SAME: {len(plusargs)} of {len(plusargs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
