#!/usr/bin/env python3
# =============================================================================
# spares.py    Spare islands, their ties and their reach
# =============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

CONTENTS = {"dff": 2, "nand2": 4, "nor2": 4, "aoi21": 2, "oai21": 2, "mux2": 2, "xor2": 2, "inv": 2}
TIE_KINDS = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
FLOP_LOW = ("CLK", "D", "SCD", "SCE")
FLOP_HIGH = ("RESET_B",)
FANOUT_LIMIT = 8
REACH = 150.0
REGION_MINIMUM = {"registers": 4, "scheduler": 3}
REGIONS = ("registers", "scheduler", "other")
NAME = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def distance(first, second, dbu):
    return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / dbu


# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------

def read_list(path, errors):
    entries = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        errors.append(f"{path}: the first line must be a comment naming the generator")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        match = NAME.match(fields[0]) if fields else None
        if len(fields) != 6 or match is None or fields[3] not in REGIONS:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        try:
            x, y = float(fields[4]), float(fields[5])
        except ValueError:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        island, kind, _ = match.groups()
        if island != fields[2] or (kind not in CONTENTS and kind not in TIE_KINDS):
            errors.append(f"{path}:{number}: name, kind and island disagree: {line}")
            continue
        if fields[0] in entries:
            errors.append(f"{path}:{number}: {fields[0]} listed twice")
            continue
        entries[fields[0]] = {"master": fields[1], "island": island, "kind": kind, "region": fields[3], "xy": (x, y)}
    return entries


# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------

def tie_state(net, master_name):
    """None when the net is a tie net of the given master within the fanout limit, else the fault."""
    if net is None:
        return "unconnected"
    if net.getBTerms():
        return f"net {net.getName()} reaches a port"
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != master_name:
        found = ", ".join(iterm.getInst().getMaster().getName() for iterm in drivers) or "none"
        return f"net {net.getName()} is not driven by one {master_name} (drivers: {found})"
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
                and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL")
    if loads > FANOUT_LIMIT:
        return f"tie net {net.getName()} has {loads} loads, over {FANOUT_LIMIT}"
    return None


def check_spare(inst, entry, errors):
    name = inst.getName()
    master = inst.getMaster()
    if master.getName() != entry["master"]:
        errors.append(f"{name}: master {master.getName()}, listed as {entry['master']}")
        return False
    if not inst.isPlaced():
        errors.append(f"{name}: not placed")
        return False
    good = True
    kind = entry["kind"]
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and kind not in TIE_KINDS:
                errors.append(f"{name}/{pin}: output on net {net.getName()}, a listed spare must be free")
                good = False
            continue
        if kind == "dff":
            wanted = "sg13g2_tiehi" if pin in FLOP_HIGH else "sg13g2_tielo"
            if pin not in FLOP_LOW + FLOP_HIGH:
                errors.append(f"{name}/{pin}: unexpected input pin of a spare flop")
                good = False
                continue
        else:
            wanted = None
        fault = tie_state(net, wanted) if wanted else min(
            (tie_state(net, tie) for tie in TIE_KINDS.values()), key=lambda state: state is not None)
        if fault:
            errors.append(f"{name}/{pin}: off its tie net ({fault})")
            good = False
    if kind in TIE_KINDS:
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        fault = tie_state(output[0].getNet() if output else None, TIE_KINDS[kind])
        if fault:
            errors.append(f"{name}: {fault}")
            good = False
    elif kind != "dff" and not inst.isDoNotTouch():
        errors.append(f"{name}: gate spare is not dont_touch")
        good = False
    elif kind == "dff" and inst.isDoNotTouch():
        errors.append(f"{name}: flop spare is dont_touch, which stops the clock tree builder")
        good = False
    return good


# -----------------------------------------------------------------------------
# Clock leaves of clk_fab
# -----------------------------------------------------------------------------

def is_tree_cell(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_")


def is_gate(inst):
    return inst.getMaster().findMTerm("GCLK") is not None


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("CLK") is not None and not is_gate(inst)


def free_leaves(block, clock):
    """Ungated leaf buffers of the clock with fewer loads than the fanout limit, and the tree buffer count."""
    root = block.findNet(clock)
    if root is None:
        return None, 0
    leaves = []
    tree_cells = 0
    queue = [(root, False)]
    seen = set()
    while queue:
        net, gated = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = 0
        registers = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getType() == "CORE_ANTENNACELL":
                continue
            loads += 1
            if is_tree_cell(inst):
                tree_cells += 1
                output = [other for other in inst.getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    queue.append((output[0].getNet(), gated))
            elif is_gate(inst):
                output = inst.findITerm("GCLK")
                if output.getNet() is not None:
                    queue.append((output.getNet(), True))
            elif is_register(inst):
                registers += 1
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if registers and drivers and is_tree_cell(drivers[0].getInst()) and not gated and loads < FANOUT_LIMIT:
            leaves.append((drivers[0].getInst(), FANOUT_LIMIT - loads))
    return leaves, tree_cells


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare islands, their ties and their reach")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    errors = []
    for path in (args.odb, args.list):
        if not os.path.isfile(path):
            print(f"spares: no file {path}")
            print("spares: FAIL")
            return 1
    entries = read_list(args.list, errors)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"Database {args.odb}")
    print(f"Spare list {args.list}: {len(entries)} cells")

    # Islands from the list and from the database's spare_* cells
    islands = collections.defaultdict(lambda: {"free": collections.Counter(), "cells": [], "listed": 0, "region": None})
    unlisted = 0
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if match is None:
            continue
        island = islands[match.group(1)]
        island["cells"].append(inst)
        entry = entries.get(inst.getName())
        if entry is None:
            unlisted += 1
            continue
        if check_spare(inst, entry, errors) and entry["kind"] in CONTENTS:
            island["free"][entry["kind"]] += 1
    for name, entry in entries.items():
        island = islands[entry["island"]]
        island["listed"] += 1
        if island["region"] not in (None, entry["region"]):
            errors.append(f"island {entry['island']}: listed in regions {island['region']} and {entry['region']}")
        island["region"] = entry["region"]
        if block.findInst(name) is None:
            errors.append(f"{name}: listed but missing from the database")

    numbers = sorted(int(name[1:]) for name in islands)
    for number in range(numbers[-1] + 1 if numbers else 0):
        name = f"i{number:02d}"
        if name not in islands or not islands[name]["cells"]:
            errors.append(f"island {name}: missing from the database")
    if not numbers:
        errors.append("no spare island in the list or the database")
    for name, island in islands.items():
        if island["region"] is None:
            errors.append(f"island {name}: cells in the database but none on the list")

    # Counts by region
    print()
    print(f"{'Region':<10} {'Islands':>7} {'Cells':>6}  " + "  ".join(f"{kind:>9}" for kind in CONTENTS))
    print(f"{'':<10} {'':>7} {'':>6}  " + "  ".join(f"{'free/used':>9}" for _ in CONTENTS))
    total_cells = 0
    tie_cells = 0
    for region in REGIONS:
        members = [island for island in islands.values() if island["region"] == region]
        cells = sum(len(island["cells"]) for island in members)
        total_cells += cells
        tie_cells += sum(1 for island in members for inst in island["cells"]
                         if NAME.match(inst.getName()).group(2) in TIE_KINDS)
        free = collections.Counter()
        for island in members:
            free.update(island["free"])
        columns = []
        for kind, count in CONTENTS.items():
            available = free[kind]
            columns.append(f"{available:>4}/{count * len(members) - available:<4}")
        print(f"{region:<10} {len(members):>7} {cells:>6}  " + "  ".join(f"{column:>9}" for column in columns))
        minimum = REGION_MINIMUM.get(region, 0)
        if len(members) < minimum:
            errors.append(f"{region}: {len(members)} islands, at least {minimum} needed")
    placed = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and inst.getMaster().getType() != "CORE_SPACER")
    spare_cells = total_cells - tie_cells
    print(f"Spare cells {spare_cells} and {tie_cells} tie cells of {placed} placed cells "
          f"({100.0 * spare_cells / max(placed, 1):.2f}% spares, {100.0 * total_cells / max(placed, 1):.2f}% with ties), "
          f"{unlisted} spare cells off the list (used)")

    # Reach of the register block's islands
    registers = [centre(inst) for inst in block.getInsts()
                 if inst.getName().startswith("u_reg_ahb.") and is_register(inst)]
    leaves, tree_cells = free_leaves(block, "clk_fab")
    if not registers:
        errors.append("no register of u_reg_ahb in the database")
    if not tree_cells:
        errors.append("clk_fab has no clock tree in this database, so the distance to a free leaf slot cannot be "
                      "judged (run it on a database after the clock tree stage)")
    print()
    print(f"Register block islands: distance to the nearest u_reg_ahb register and to the nearest ungated "
          f"clk_fab leaf buffer with a free slot (limit {REACH:.0f} um, Manhattan)")
    for name in sorted(islands):
        island = islands[name]
        if island["region"] != "registers" or not island["cells"]:
            continue
        points = [centre(inst) for inst in island["cells"]]
        middle = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        register = min((distance(middle, point, dbu) for point in registers), default=None)
        leaf = min(((distance(middle, centre(inst), dbu), inst.getName(), slots) for inst, slots in leaves or []),
                   default=None)
        text = f"  {name} at ({middle[0] / dbu:.1f}, {middle[1] / dbu:.1f}) um: register "
        text += f"{register:.1f} um" if register is not None else "none"
        text += f", leaf {leaf[0]:.1f} um ({leaf[1]}, {leaf[2]} free)" if leaf else ", leaf none"
        slots = sum(free for inst, free in leaves or [] if distance(middle, centre(inst), dbu) <= REACH)
        text += f", {slots} free slots within {REACH:.0f} um"
        print(text)
        if register is None or register > REACH:
            errors.append(f"island {name}: no u_reg_ahb register within {REACH:.0f} um")
        if tree_cells and (leaf is None or leaf[0] > REACH):
            errors.append(f"island {name}: no free clk_fab leaf slot within {REACH:.0f} um")

    print()
    for error in errors:
        print(f"spares: {error}")
    print(f"spares: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
