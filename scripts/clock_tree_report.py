#!/usr/bin/env python3
# =============================================================================
# clock_tree_report.py    Clock insertion delay and skew at every corner
# =============================================================================

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_LIB = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Corner name, standard cell view, SRAM view
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C":   ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

MODES = {
    "func":  ["constraints/nitratine_fcd.func.sdc"],
    "shift": ["constraints/nitratine_fcd.shift.sdc"],
}

CLOCKS = ["clk_core", "clk_fab"]

# A tree whose latest register sees less than this was not built
BUILT_NS = 0.05

# The parts of an arrival must add up to it within this
SPLIT_NS = 0.002

PART_NAMES = {"trunk": "trunk", "htree": "H-tree", "taps": "taps", "gates": "gates", "leaves": "leaves",
              "padding": "padding", "cuts": "cuts", "other": "other"}


def libraries(corner):
    cells, macros = CORNERS[corner]
    found = [PLATFORM / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    found += [SRAM_LIB / f"{name}_{macros}.lib" for name in SRAMS]
    return [str(path) for path in found]


def run_openroad(script, env, log):
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

def extract(odb, folder):
    spef = folder / "extracted.spef"
    script = folder / "extract.tcl"
    script.write_text(
        f"read_db {odb}\n"
        f"define_process_corner -ext_model_index 0 X\n"
        f"extract_parasitics -ext_model_file {PLATFORM / 'rcx_patterns.rules'}\n"
        f"write_spef {spef}\n")
    result = run_openroad(script, dict(os.environ), folder / "extract.log")
    if result.returncode != 0 or not spef.exists():
        sys.exit(f"FAIL extraction of {odb}, see {folder / 'extract.log'}")
    return spef


# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

def measure(odb, spef, mode, corner, folder):
    env = dict(os.environ)
    env["CLOCK_ODB"] = str(odb)
    env["CLOCK_SPEF"] = str(spef)
    env["CLOCK_LIBS"] = " ".join(libraries(corner))
    env["CLOCK_SDC"] = " ".join(str(ROOT / sdc) for sdc in MODES[mode])
    env["LAYER_RC_CORNER"] = corner.split("_")[0]
    env["FLOW_HOME"] = str(FLOW_HOME)
    log = folder / f"{mode}_{corner}.log"
    result = run_openroad(ROOT / "scripts" / "clock_arrivals.tcl", env, log)
    arrivals = {clock: [] for clock in CLOCKS}
    untimed = {clock: 0 for clock in CLOCKS}
    parts = None
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PARTS":
            parts = fields[1:]
        elif fields[0] == "ARRIVAL":
            split = dict(zip(parts or [], (float(value) for value in fields[5:])))
            if parts is None or set(parts) != set(PART_NAMES) or len(fields) != 5 + len(parts) \
                    or abs(sum(split.values()) - float(fields[2])) > SPLIT_NS:
                untimed[fields[1]] += 1
                continue
            arrivals[fields[1]].append((float(fields[2]), float(fields[3]), fields[4], split))
        elif fields[0] == "UNTIMED":
            untimed[fields[1]] += 1
        elif fields[0] == "DONE":
            done = True
    if result.returncode != 0 or not done:
        return None, untimed, log
    return arrivals, untimed, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--spef-dir", type=pathlib.Path,
                        help="folder with CORNER.spef for each corner; otherwise the flow's rules are extracted once")
    estimate = parser.add_mutually_exclusive_group()
    estimate.add_argument("--placement", action="store_const", dest="estimate", const="placement",
                          help="a database before routing, timed on placement estimates")
    estimate.add_argument("--global-route", action="store_const", dest="estimate", const="global_route",
                          help="a globally routed database, timed on the estimates of its routes")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "clock_tree_report")
    parser.add_argument("--max-insertion", type=float, default=3.0)
    parser.add_argument("--max-skew", type=float, default=0.7)
    parser.add_argument("--target-insertion", type=float, default=2.85,
                        help="design target, reported as a figure and not judged")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    odb = args.odb.resolve()
    if not odb.exists():
        sys.exit(f"FAIL {odb} does not exist")

    if args.estimate:
        shared_spef = args.estimate
        print(f"Parasitics: {args.estimate.replace('_', ' ')} estimates at every corner")
    elif args.spef_dir is None:
        shared_spef = extract(odb, args.out)
        print(f"Parasitics: {shared_spef}, the flow's extraction rules at every corner")
    else:
        print(f"Parasitics: {args.spef_dir}/CORNER.spef")

    misses = 0
    splits = []
    print(f"{'mode':6} {'corner':16} {'clock':9} {'registers':>9} {'insertion ns':>12} {'skew ns':>8} "
          f"{'earliest ns':>11} {'to target':>9}  state")
    for mode in MODES:
        for corner in CORNERS:
            spef = shared_spef if args.spef_dir is None or args.estimate else args.spef_dir / f"{corner}.spef"
            if not args.estimate and not pathlib.Path(spef).exists():
                print(f"{mode:6} {corner:16} FAIL no parasitics at {spef}")
                misses += 1
                continue
            arrivals, untimed, log = measure(odb, spef, mode, corner, args.out)
            if arrivals is None:
                print(f"{mode:6} {corner:16} FAIL the session did not finish, see {log}")
                misses += 1
                continue
            for clock in CLOCKS:
                found = arrivals[clock]
                if not found:
                    print(f"{mode:6} {corner:16} {clock:9} FAIL no register arrivals, see {log}")
                    misses += 1
                    continue
                late = [entry[0] for entry in found]
                early = [entry[1] for entry in found]
                insertion = max(late)
                skew = max(late) - min(late)
                reasons = []
                if insertion < BUILT_NS:
                    reasons.append("no built tree")
                if insertion > args.max_insertion:
                    reasons.append(f"insertion over {args.max_insertion}")
                if skew > args.max_skew:
                    reasons.append(f"skew over {args.max_skew}")
                if untimed[clock]:
                    reasons.append(f"{untimed[clock]} untimed or unsplit pins")
                state = "pass" if not reasons else "FAIL " + ", ".join(reasons)
                misses += bool(reasons)
                print(f"{mode:6} {corner:16} {clock:9} {len(found):9d} {insertion:12.3f} {skew:8.3f} "
                      f"{min(early):11.3f} {args.target_insertion - insertion:+9.3f}  {state}")
                latest = max(found)
                print(f"{'':33} latest {latest[2]}, earliest {min(found)[2]}")
                mean = {part: sum(entry[3][part] for entry in found) / len(found) for part in latest[3]}
                splits.append((mode, corner, clock, latest[3], mean))

    # Insertion by part
    print()
    print(f"Insertion by part in ns, latest register / mean over registers "
          f"(design target {args.target_insertion:.2f} ns, not judged)")
    print(f"{'mode':6} {'corner':16} {'clock':9} "
          + " ".join(f"{PART_NAMES[part]:>13}" for part in PART_NAMES))
    for mode, corner, clock, latest, mean in splits:
        print(f"{mode:6} {corner:16} {clock:9} "
              + " ".join(f"{latest[part]:6.3f}/{mean[part]:6.3f}" for part in PART_NAMES))

    print("clock_tree_report: " + ("PASS" if misses == 0 else f"FAIL ({misses} misses)"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
