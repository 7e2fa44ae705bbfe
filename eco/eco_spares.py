#!/usr/bin/env python3
# =============================================================================
# eco_spares.py    Spare cells unchanged by the ECO
# =============================================================================

import argparse
import os
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_list


# Master, place, orientation, status and the net of every pin
def spare_state(block, names):
    state = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name not in names and not name.startswith("spare_"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net is not None else None
        state[name] = {"master": inst.getMaster().getName(), "place": tuple(inst.getLocation()),
                       "orient": inst.getOrient(), "status": inst.getPlacementStatus(), "pins": pins}
    return state


# Every pin on a net that a spare reads or drives
def net_pins(block, state):
    pins = {}
    for entry in state.values():
        for name in entry["pins"].values():
            if name is None or name in pins:
                continue
            net = block.findNet(name)
            pins[name] = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                for iterm in net.getITerms()) + sorted(b.getName() for b in net.getBTerms())
    return pins


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="Check that the ECO left every spare cell as the base had it.")
    parser.add_argument("--base", required=True, help="routed base database")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--copy-to", help="spare list of the ECO, written when the base has one")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def finish(passed):
        say(f"ECO SPARES {'PASS' if passed else 'FAIL'}")
        if args.report:
            open(args.report, "w").write("\n".join(lines) + "\n")
        sys.exit(0 if passed else 1)

    base_database, base = read_block(args.base)
    try:
        listed = spare_list.load(args.spares, (inst.getName() for inst in base.getInsts()))
    except (spare_list.SpareError, OSError) as error:
        say(f"Spare list: {error}")
        finish(False)

    # The ECO's list is the base's, since the ECO uses no spare
    if args.copy_to:
        if os.path.exists(args.copy_to):
            os.remove(args.copy_to)
        if listed:
            shutil.copyfile(args.spares, args.copy_to)
    if not listed:
        say(f"No spare list and no cell named spare_* in the base ({args.spares} absent)")
        finish(True)

    before = spare_state(base, listed)
    before_nets = net_pins(base, before)
    odb.dbDatabase.destroy(base_database)
    eco_database, eco = read_block(args.eco)
    after = spare_state(eco, listed)
    after_nets = net_pins(eco, {name: entry for name, entry in after.items() if name in before})

    # Differences by spare
    problems = []
    for name in sorted(listed):
        if name not in before:
            problems.append(f"listed  {name} is not in the base")
        elif listed[name]["master"] != before[name]["master"]:
            problems.append(f"listed  {name} is a {before[name]['master']} in the base, listed as {listed[name]['master']}")
    for name in sorted(before):
        old = before[name]
        new = after.get(name)
        if new is None:
            problems.append(f"removed {name} {old['master']}")
            continue
        if new["master"] != old["master"]:
            problems.append(f"master  {name} {old['master']} -> {new['master']}")
        if (new["place"], new["orient"]) != (old["place"], old["orient"]):
            problems.append(f"moved   {name} {old['place']} {old['orient']} -> {new['place']} {new['orient']}")
        if new["status"] != old["status"]:
            problems.append(f"status  {name} {old['status']} -> {new['status']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if old["pins"].get(pin) != new["pins"].get(pin):
                problems.append(f"rewired {name}/{pin} {old['pins'].get(pin)} -> {new['pins'].get(pin)}")
    for name in sorted(set(after) - set(before)):
        problems.append(f"added   {name} {after[name]['master']}")

    # A spare's net gains or loses no pin, so the ECO's logic reads no spare
    # tie and no spare output
    for net in sorted(before_nets):
        if before_nets[net] != after_nets.get(net):
            gained = sorted(set(after_nets.get(net, [])) - set(before_nets[net]))
            lost = sorted(set(before_nets[net]) - set(after_nets.get(net, [])))
            problems.append(f"net     {net} gained {', '.join(gained) or 'nothing'}, lost {', '.join(lost) or 'nothing'}")

    islands = len({entry["island"] for entry in listed.values()})
    say(f"Spares listed {len(listed):6d} in {islands} islands")
    say(f"Spares base   {len(before):6d}")
    say(f"Spares ECO    {len(after):6d}")
    say(f"Spare nets    {len(before_nets):6d}")
    say(f"Differences   {len(problems):6d}")
    for problem in problems[:40]:
        say(problem)
    if len(problems) > 40:
        say(f"... {len(problems) - 40} more")
    finish(not problems)


if __name__ == "__main__":
    main()
