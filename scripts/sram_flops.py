#!/usr/bin/env python3
# =============================================================================
# sram_flops.py    Distance of SRAM capture and launch flops
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

LIMIT = 100.0
WORST = 10
SKIPPED_PINS = re.compile(r"BIST|CLK|DLY")
FLOP = re.compile(r"^sg13g2_s?df")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dly)")
TIE = re.compile(r"^sg13g2_tie")
DIODE = re.compile(r"^sg13g2_antenna")
DEPTH = 32
LISTED = 20


def pin_xy(iterm, dbu):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


def master(inst):
    return inst.getMaster().getName()


# Read data reaches its flops through repeaters only, so other loads are
# returned apart
def capture_pins(net, depth=0):
    found, other = [], []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if DIODE.match(master(inst)):
            continue
        if FLOP.match(master(inst)) and iterm.getMTerm().getName() == "D":
            found.append(iterm)
        elif REPEATER.match(master(inst)) and depth < DEPTH:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    flops, logic = capture_pins(output.getNet(), depth + 1)
                    found.extend(flops)
                    other.extend(logic)
        else:
            other.append(iterm)
    return found, other


# The driver behind repeaters: a flop's output, a tie cell, other logic or nothing
def launch_pin(net):
    for _ in range(DEPTH):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "port" if net.getBTerms() else "undriven", None
        inst = drivers[0].getInst()
        if FLOP.match(master(inst)):
            return "flop", drivers[0]
        if TIE.match(master(inst)):
            return "tie", None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if not REPEATER.match(master(inst)) or len(inputs) != 1:
            return "logic", drivers[0]
        net = inputs[0].getNet()
    return "logic", None


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    pairs = []
    unlaunched = []
    outputs = 0
    into_logic = []
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        for iterm in macro.getITerms():
            name = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND") or SKIPPED_PINS.search(name):
                continue
            pin = f"{macro.getName()}/{name}"
            px, py = pin_xy(iterm, dbu)
            if iterm.isOutputSignal():
                flops, logic = capture_pins(net)
                outputs += bool(flops or logic)
                into_logic.extend((pin, load.getInst().getName()) for load in logic)
                for flop_pin in flops:
                    fx, fy = pin_xy(flop_pin, dbu)
                    pairs.append((abs(fx - px) + abs(fy - py), "capture", flop_pin.getInst().getName(), pin))
                continue
            kind, driver = launch_pin(net)
            if kind == "flop":
                fx, fy = pin_xy(driver, dbu)
                pairs.append((abs(fx - px) + abs(fy - py), "launch", driver.getInst().getName(), pin))
            elif kind != "tie":
                gate = driver.getInst().getName() if driver is not None else "none"
                unlaunched.append((pin, kind, gate))
    return pairs, unlaunched, outputs, into_logic


def main():
    parser = argparse.ArgumentParser(description="Distance of SRAM capture and launch flops to the SRAM pins")
    parser.add_argument("--odb", required=True, help="placed or routed database")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    if not os.path.isfile(args.odb):
        print(f"FAIL  no database {args.odb}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    pairs, unlaunched, outputs, into_logic = measure(block)
    if not pairs:
        print("FAIL  no SRAM capture or launch flop found")
        sys.exit(1)

    # Worst pairs
    pairs.sort(key=lambda pair: -pair[0])
    print(f"Worst {WORST} flop-to-pin distances (Manhattan, pin centre to pin centre)")
    print(f"  {'um':>7}  {'kind':<8} {'flop':<64} SRAM pin")
    for distance, kind, flop, pin in pairs[:WORST]:
        print(f"  {distance:7.1f}  {kind:<8} {flop:<64} {pin}")

    # Totals by kind
    failures = 0
    for kind in ("capture", "launch"):
        found = [pair for pair in pairs if pair[1] == kind]
        over = [pair for pair in found if pair[0] > LIMIT]
        failures += len(over)
        worst = max((pair[0] for pair in found), default=0.0)
        print(f"{'PASS' if not over else 'FAIL'}  {kind:<8} {len(found)} flop-to-pin pairs, "
              f"{len({pair[2] for pair in found})} flops, worst {worst:.1f} um, {len(over)} over {LIMIT:.0f} um")
    print(f"{'PASS' if not unlaunched else 'FAIL'}  toggling inputs without a launch flop: {len(unlaunched)}")
    for pin, kind, gate in unlaunched[:LISTED]:
        print(f"        {pin} driven by {kind} ({gate})")
    failures += len(unlaunched)
    print(f"{'PASS' if not into_logic else 'FAIL'}  read data into other loads than a flop's D pin: {len(into_logic)}")
    for pin, load in into_logic[:LISTED]:
        print(f"        {pin} into {load}")
    failures += len(into_logic)

    print(f"SRAM flops: {'PASS' if failures == 0 else 'FAIL'} ({outputs} read-data pins with loads)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
