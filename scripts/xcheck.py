#!/usr/bin/env python3
# =============================================================================
# xcheck.py    Four-state simulation of the top after reset
# =============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "xcheck")
BENCH_TOP = "xcheck_tb"


class CheckError(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the top is unknown after reset.")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each tool")
    parser.add_argument("--id", help="ID register value that the revision reads, in hex (default the bench's)")
    args = parser.parse_args()
    if args.id is not None and not re.fullmatch(r"[0-9A-Fa-f]{8}", args.id):
        parser.error(f"--id {args.id} is not eight hex digits")

    started = time.time()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    report_path = os.path.join(out, "xcheck.rpt")
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")

        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(ROOT, f) for f in design["files"]]
        for entry in args.replace:
            original, copy = entry.split("=", 1)
            target = os.path.join(ROOT, original)
            if target not in sources:
                raise CheckError(f"{original} is not an RTL file of design.json")
            sources[sources.index(target)] = os.path.abspath(copy)
            say(f"RTL       {original} replaced by {os.path.abspath(copy)}")
        models = sorted(f for f in glob.glob(os.path.join(BENCH_DIR, "*.sv")) if not f.endswith(f"{BENCH_TOP}.sv"))
        bench = os.path.join(BENCH_DIR, f"{BENCH_TOP}.sv")
        for path in sources + models + [bench]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")

        # Icarus rejects whole-array assignments that the RTL uses (lane_count
        # in fcd_peel_front), so Yosys elaborates the RTL and Icarus runs its
        # output. Its muxes pass an unknown select on as X, where an if in the
        # RTL takes the else branch, so this form is no more optimistic.
        elaborated = os.path.join(out, "nitratine_fcd_elaborated.v")
        macro_models = " ".join(models)
        run(["yosys", "-p",
             f"read_verilog -sv -lib {macro_models}; "
             f"read_slang {' '.join(sources)} --top {design['top']}; "
             f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; "
             f"write_verilog -noattr {elaborated}"],
            os.path.join(out, "elaborate.log"), args.timeout, dict(os.environ, TMPDIR="/tmp"))

        image = os.path.join(out, "xcheck.vvp")
        overrides = [f"-P{BENCH_TOP}.ID_VALUE=32'h{args.id}"] if args.id else []
        if args.id:
            say(f"ID        expected {args.id.lower()}")
        run(["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP] + overrides + [bench] + models + [elaborated],
            os.path.join(out, "compile.log"), args.timeout)
        simulate_started = time.time()
        simulation_log = os.path.join(out, "simulate.log")
        run(["vvp", "-n", image], simulation_log, args.timeout)
        finished = time.time()

        verdict = None
        for line in open(simulation_log):
            line = line.rstrip()
            if re.match(r"(RESET|ACCESS|UNKNOWN|TIMEOUT|RESPONSE|READ|SAMPLES|CONTROL|EGRESS|ERRORS)\b", line):
                say(line)
            elif line in ("XCHECK PASS", "XCHECK FAIL"):
                verdict = line
        say(f"Simulation {finished - simulate_started:.0f} s")
        if verdict is None:
            raise CheckError(f"simulation ended without a verdict, see {simulation_log}")
        if verdict != "XCHECK PASS":
            raise CheckError("unknown control outputs or failed accesses")
    except CheckError as error:
        say(f"XCHECK FAIL {error}")
        say(f"Elapsed {time.time() - started:.0f} s")
        open(report_path, "w").write("\n".join(lines) + "\n")
        return 1

    say("XCHECK PASS")
    say(f"Elapsed {time.time() - started:.0f} s")
    open(report_path, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
