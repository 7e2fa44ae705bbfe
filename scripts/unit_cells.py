#!/usr/bin/env python3
# =============================================================================
# unit_cells.py    Logic cells and flops of each unit
# =============================================================================

import argparse
import collections
import glob
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib")

# Units in the order of the data flow
UNITS = [
    ("u_ingress", "Ingress"),
    ("u_tuple_gen", "Tuple generator"),
    ("u_peel_sched.u_front", "Scheduler, peeling front"),
    ("u_peel_sched.u_select", "Scheduler, selector"),
    ("u_peel_sched.u_ripple", "Scheduler, ripple queue"),
    ("u_peel_sched.u_walk", "Scheduler, column walk"),
    ("u_peel_sched.u_writer", "Scheduler, schedule writer"),
    ("u_peel_sched.u_service", "Scheduler, address service"),
    ("u_peel_sched.u_dense_solver", "Dense solver"),
    ("u_peel_sched", "Scheduler, phases and stores"),
    ("u_sym_engine.g_slice[0]", "Bank slice 0"),
    ("u_sym_engine.g_slice[1]", "Bank slice 1"),
    ("u_sym_engine.g_slice[2]", "Bank slice 2"),
    ("u_sym_engine.g_slice[3]", "Bank slice 3"),
    ("u_sym_engine", "Symbol engine, issue and schedule stores"),
    ("u_egress", "Egress"),
    ("u_ctrl", "Core control"),
    ("u_reg_ahb", "Registers"),
    ("u_cdc", "Crossings"),
    ("u_core_reset_sync", "Crossings"),
]

PORT_UNITS = [("s_axis_", "u_ingress"), ("m_axis_", "u_egress"), ("ahb_", "u_reg_ahb"), ("irq", "u_reg_ahb")]


def unit_of(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix + "."):
            return prefix
    return None


def pin_directions():
    directions = collections.defaultdict(dict)
    for path in [PLATFORM_LIB] + sorted(glob.glob(SRAM_LIBS)):
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    if not directions:
        sys.exit("unit_cells: no Liberty file read")
    return directions


def net_names(expression):
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or re.match(r"^\d+'", part):
            continue
        match = re.match(r"^(\\\S+|[\w.$]+)\s*(\[\d+\])?$", part)
        if not match:
            sys.exit(f"unit_cells: unparsed connection {part}")
        names.append(match.group(1).lstrip("\\") + (match.group(2) or ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    directions = pin_directions()
    text = open(args.netlist).read()

    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for match in instance_pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        outputs = []
        for pin in pin_pattern.finditer(body):
            direction = directions[master].get(pin.group(1))
            if direction is None:
                sys.exit(f"unit_cells: pin {master}/{pin.group(1)} not in Liberty")
            for net in net_names(pin.group(2)):
                if direction == "output":
                    outputs.append(net)
                    drivers[net] = name
                else:
                    loads[net].append(name)
        instances[name] = (master, outputs)
    if not instances:
        sys.exit("unit_cells: no instance read")

    # Registers and macros by name, ports by interface
    label = {}
    for name, (master, _) in instances.items():
        if master.startswith(("sg13g2_df", "sg13g2_sdf", "RM_")):
            label[name] = unit_of(name)
            if label[name] is None:
                sys.exit(f"unit_cells: register {name} in no unit")
    port_label = {}
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M):
        unit = next((unit for prefix, unit in PORT_UNITS if match.group(3).startswith(prefix)), None)
        if match.group(1):
            for bit in range(int(match.group(2)), int(match.group(1)) + 1):
                port_label[f"{match.group(3)}[{bit}]"] = unit
        else:
            port_label[match.group(3)] = unit

    # Every other cell goes with most of its loads, from the registers back
    pending = [name for name in instances if name not in label]
    while pending:
        left = []
        for name in pending:
            votes = collections.Counter()
            ready = True
            for net in instances[name][1]:
                for load in loads.get(net, []):
                    if load not in label:
                        ready = False
                        break
                    votes[label[load]] += 1
                if net in port_label:
                    votes[port_label[net]] += 1
                if not ready:
                    break
            if not ready:
                left.append(name)
            elif votes:
                label[name] = votes.most_common(1)[0][0]
            else:
                label[name] = None
        if len(left) == len(pending):
            sys.exit(f"unit_cells: {len(left)} cells in a loop or without a path to a register")
        pending = left

    logic = collections.Counter()
    flops = collections.Counter()
    for name, (master, _) in instances.items():
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_tie", "RM_")):
            continue
        unit = label[name]
        if master.startswith(("sg13g2_df", "sg13g2_sdf")):
            flops[unit] += 1
        logic[unit] += 1

    titles = collections.OrderedDict()
    for prefix, title in UNITS:
        titles.setdefault(title, []).append(prefix)
    titles["No register load"] = [None]
    width = max(len(title) for title in titles)
    print(f"{'Unit':<{width}}  {'Logic cells':>11}  {'Flops':>6}")
    for title, prefixes in titles.items():
        cells = sum(logic[prefix] for prefix in prefixes)
        registers = sum(flops[prefix] for prefix in prefixes)
        if cells or title != "No register load":
            print(f"{title:<{width}}  {cells:>11,}  {registers:>6,}")
    print(f"{'Total':<{width}}  {sum(logic.values()):>11,}  {sum(flops.values()):>6,}")


if __name__ == "__main__":
    main()
