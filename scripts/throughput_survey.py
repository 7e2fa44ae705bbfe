#!/usr/bin/env python3
# =============================================================================
# throughput_survey.py    Decode cycles of the survey's blocks on the RTL
# =============================================================================

import argparse
import collections
import datetime
import json
import multiprocessing
import os
import re
import shutil
import statistics
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fcd_schedule as schedule_model  # noqa: E402
import gen_cases  # noqa: E402
import survey  # noqa: E402

BUDGET = survey.BUDGET
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = [
    os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests/xcheck/sg13g2_slgcp_1.sv")
RESULT_LINE = re.compile(r"^THROUGHPUT case (\S+) cycles (\d+) inactive (\d+) estimate (\d+)$")


# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------

def build_bench(work, timeout):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    sources = SRAM_MODELS + [CLOCK_GATE_MODEL]
    sources += [os.path.join(ROOT, f) for f in design["files"] + bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise RuntimeError("missing input %s" % path)

    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
               "-j", "4", "--Mdir", obj, "--top-module", bench["top"], "-o", "bench"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    binary = os.path.join(obj, "bench")
    if status.returncode != 0 or not os.path.isfile(binary):
        raise RuntimeError("bench build failed, see %s" % os.path.join(work, "build.log"))
    return binary


# -----------------------------------------------------------------------------
# One block
# -----------------------------------------------------------------------------

def run_seed(job):
    seed, binary, cases, logs, timeout = job
    name = "seed_%04d" % seed
    ids = survey.throughput_ids(seed)
    plan = schedule_model.build(survey.THROUGHPUT_K, ids)
    row = {"seed": seed, "inactive": plan.inactive, "micro": None, "estimate": None, "cycles": None,
           "verdict": "FAIL", "reason": ""}
    if plan.error != schedule_model.OK:
        row["reason"] = "model error %s" % schedule_model.ERROR_NAMES[plan.error]
        return row
    row["micro"] = survey.micro_count(plan)

    case = gen_cases.decode_case(name, "", survey.THROUGHPUT_K, ids, survey.THROUGHPUT_BEATS, seed)
    case.check()
    case.write(cases)
    row["estimate"] = case.result.cycles["total"]

    log_path = os.path.join(logs, name + ".log")
    command = [binary, "+verilator+seed+1", "+test=throughput", "+seed=1", "+case_dir=" + cases,
               "+case=" + name, "+period_ns=8.474"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = status.returncode
        except subprocess.TimeoutExpired:
            code = None
    lines = [line.rstrip("\n") for line in open(log_path)]
    results = [RESULT_LINE.match(line) for line in lines]
    results = [m for m in results if m]

    # A time-out, a crash or any verdict but a single BENCH PASS fails the block
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code is None:
        row["reason"] = "no finish within %d s" % timeout
    elif code != 0:
        row["reason"] = "exit status %d" % code
    elif any(line.startswith("BENCH FAIL") for line in lines):
        row["reason"] = [line for line in lines if line.startswith("BENCH FAIL")][0]
    elif verdicts != ["BENCH PASS"]:
        row["reason"] = "no BENCH PASS"
    elif len(results) != 1 or results[0].group(1) != name:
        row["reason"] = "no THROUGHPUT line"
    elif int(results[0].group(3)) != plan.inactive or int(results[0].group(4)) != row["estimate"]:
        row["reason"] = "THROUGHPUT line does not match the case"
    else:
        row["cycles"] = int(results[0].group(2))
        row["verdict"] = "PASS"

    # A passed block leaves nothing behind, a failed one its case and log
    if row["verdict"] == "PASS":
        for suffix in ("cfg", "in", "out"):
            os.remove(os.path.join(cases, "%s.%s.hex" % (name, suffix)))
        os.remove(log_path)
    return row


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def write_table(path, run_name, seeds, rows, build_seconds, run_seconds):
    passed = [r for r in rows if r["verdict"] == "PASS"]
    failed = [r for r in rows if r["verdict"] != "PASS"]
    lines = ["# Generated by scripts/throughput_survey.py (make throughput-survey), run %s" % run_name, ""]

    def out(text=""):
        lines.append(text)

    out("RTL decode cycles of the throughput workload: K = 320, N = 336 (source IDs with 5% loss, then repair")
    out("IDs), 32 beats, 8 banks, seeds 0 to %d of model/survey.py, counted from the first ingress beat to the" %
        (seeds - 1))
    out("last egress beat with ingress offered in every cycle and the egress never held off")
    out("")
    out("  blocks simulated          %d" % len(rows))
    out("  blocks passed             %d" % len(passed))
    out("  blocks failed             %d" % len(failed))
    for r in failed:
        out("    seed %4d  %s" % (r["seed"], r["reason"]))
    out("  bench build               %.0f s, simulations %.0f s with 4 in parallel" % (build_seconds, run_seconds))
    if passed:
        summarize(out, rows, passed)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def summarize(out, rows, passed):
    slowest = max(passed, key=lambda r: r["cycles"])
    over = [r for r in passed if r["cycles"] > BUDGET]
    cycles = [r["cycles"] for r in passed]
    error = [r["cycles"] - r["estimate"] for r in passed]
    out("  slowest block             seed %d, %d cycles, %d inactivated columns, %d micro-operations a pass" %
        (slowest["seed"], slowest["cycles"], slowest["inactive"], slowest["micro"]))
    out("  blocks over %d cycles  %d of %d (%.1f%%)%s" % (
        BUDGET, len(over), len(passed), 100.0 * len(over) / len(passed),
        ", seeds " + ", ".join("%d" % r["seed"] for r in sorted(over, key=lambda r: -r["cycles"])) if over else ""))
    out("  fewest inactivated columns of a block over %d: %s" % (
        BUDGET, min(r["inactive"] for r in over) if over else "none"))
    out("  cycles                    mean %.1f, median %.0f, min %d, max %d" % (
        statistics.mean(cycles), statistics.median(cycles), min(cycles), max(cycles)))
    out("  RTL less model estimate   mean %.1f, min %d, max %d" % (statistics.mean(error), min(error), max(error)))
    out("")

    out("By inactivated columns")
    out("")
    out("  inact  blocks  mean cycles  max cycles  over %d" % BUDGET)
    by_inactive = collections.defaultdict(list)
    for r in passed:
        by_inactive[r["inactive"]].append(r["cycles"])
    for count in sorted(by_inactive):
        values = by_inactive[count]
        out("  %5d  %6d  %11.0f  %10d  %10d" % (count, len(values), statistics.mean(values), max(values),
                                               sum(1 for v in values if v > BUDGET)))
    out("")

    out("By cycles, in bins of 1,000")
    out("")
    out("  cycles           blocks")
    bins = collections.Counter(c // 1000 for c in cycles)
    for low in range(min(bins), max(bins) + 1):
        out("  %6d to %6d  %6d" % (low * 1000, low * 1000 + 999, bins[low]))
    out("")

    out("Blocks")
    out("")
    out("  seed  inact  micro-ops  estimate  cycles  verdict")
    for r in rows:
        out("  %4d  %5d  %9s  %8s  %6s  %s" % (
            r["seed"], r["inactive"], r["micro"] if r["micro"] is not None else "-",
            r["estimate"] if r["estimate"] is not None else "-",
            r["cycles"] if r["cycles"] is not None else "-", r["verdict"]))


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Decode cycles of the survey's throughput blocks on the RTL")
    parser.add_argument("--seeds", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "throughput"))
    parser.add_argument("--output", default=os.path.join(ROOT, "model", "throughput_rtl.txt"))
    parser.add_argument("--name", default=None, help="run name (default survey-hhmm, UTC at the start)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for one simulation")
    args = parser.parse_args()
    if args.jobs < 1 or args.jobs > 4:
        parser.error("--jobs must be 1 to 4")
    run_name = args.name or "survey-" + datetime.datetime.now(datetime.timezone.utc).strftime("%H%M")

    work = os.path.abspath(args.work)
    cases = os.path.join(work, "cases")
    logs = os.path.join(work, "logs")
    shutil.rmtree(work, ignore_errors=True)
    for folder in (cases, logs):
        os.makedirs(folder)

    started = time.time()
    binary = build_bench(work, 1800)
    built = time.time()
    print("%s: bench built in %.0f s" % (run_name, built - started), flush=True)

    rows = []
    jobs = [(seed, binary, cases, logs, args.timeout) for seed in range(args.seeds)]
    with multiprocessing.Pool(args.jobs) as pool:
        for row in pool.imap_unordered(run_seed, jobs):
            rows.append(row)
            if row["verdict"] != "PASS":
                print("seed %d: FAIL, %s" % (row["seed"], row["reason"]), flush=True)
            if len(rows) % 100 == 0:
                print("%d of %d blocks" % (len(rows), args.seeds), flush=True)
    rows.sort(key=lambda r: r["seed"])
    finished = time.time()

    write_table(args.output, run_name, args.seeds, rows, built - started, finished - built)
    failed = [r for r in rows if r["verdict"] != "PASS"]
    print("%s: %d blocks, %d failed, table in %s" % (run_name, len(rows), len(failed), args.output))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
