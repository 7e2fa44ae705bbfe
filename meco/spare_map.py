#!/usr/bin/env python3
# =============================================================================
# spare_map.py    Change cones mapped onto the spare cell kinds
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import eco_cones  # noqa: E402

KINDS = {
    "nand2": "sg13g2_nand2_1",
    "nor2":  "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2":  "sg13g2_mux2_1",
    "xor2":  "sg13g2_xor2_1",
    "inv":   "sg13g2_inv_1",
}
KIND_OF = {master: kind for kind, master in KINDS.items()}

# A kind that runs out is built from another with a tied or doubled input
SUBSTITUTES = {
    "nand2": [("aoi21", {"A1": "A", "A2": "B", "B1": "0"}), ("oai21", {"A1": "A", "A2": "0", "B1": "B"})],
    "nor2":  [("oai21", {"A1": "A", "A2": "B", "B1": "1"}), ("aoi21", {"A1": "A", "A2": "1", "B1": "B"})],
    "inv":   [("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"}), ("xor2", {"A": "A", "B": "1"})],
}


# -----------------------------------------------------------------------------
# Plan of the change search
# -----------------------------------------------------------------------------

# Tcl words and braced lists, as eco_cones.py writes them
def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position
            while True:
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            words.append(text[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 2 if text[position] == "\\" else 1
            words.append(text[start:position])
    return words


def read_plan(path):
    plan = {"equal": {}, "flops": [], "cells": [], "replace": [], "rewire": [], "rewire_port": []}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command, rest = words[0], words[1:]
        if command == "eco_equal":
            plan["equal"][rest[0]] = tcl_words(rest[1])
        elif command == "eco_flop":
            name, master, clock, pins, outputs = rest
            plan["flops"].append({"name": name, "master": master, "clock": tcl_words(clock),
                                  "pins": pairs(pins), "outputs": pairs(outputs, plain=True)})
        elif command == "eco_cell":
            name, master, pins, output, net = rest
            plan["cells"].append({"name": name, "master": master, "pins": pairs(pins), "output": output,
                                  "net": net})
        elif command == "eco_replace":
            plan["replace"].append((rest[0], tcl_words(rest[1])))
        elif command == "eco_rewire":
            plan["rewire"].append((rest[0], rest[1], tcl_words(rest[2])))
        elif command == "eco_rewire_port":
            plan["rewire_port"].append((rest[0], tcl_words(rest[1])))
        else:
            sys.exit(f"spare_map: unknown plan line: {line[:80]}")
    return plan


def pairs(text, plain=False):
    words = tcl_words(text)
    result = {}
    for pin, value in zip(words[0::2], words[1::2]):
        result[pin] = value if plain else tuple(tcl_words(value))
    return result


def tcl_quote(text):
    return "{" + text + "}"


# -----------------------------------------------------------------------------
# Cone as a Verilog module
# -----------------------------------------------------------------------------

def identifier(text):
    return "\\" + text + " "


def cone_verilog(plan, path):
    inputs = {}
    outputs = []
    cell_nets = {cell["net"] for cell in plan["cells"]}

    def signal(reference):
        kind, value = reference
        if kind == "equal":
            name = f"equal_{value}"
        elif value in cell_nets:
            return identifier(value)
        else:
            name = "flop_" + re.sub(r"\W", "_", value)
        inputs[name] = reference
        return name

    lines = []
    for cell in plan["cells"]:
        connections = [f".{pin}({signal(reference)})" for pin, reference in sorted(cell["pins"].items())]
        connections.append(f".{cell['output']}({identifier(cell['net'])})")
        lines.append(f"  {cell['master']} {identifier(cell['name'])}({', '.join(connections)});")

    # Outputs: every new net that a register, port or replaced net reads
    read = []
    for flop in plan["flops"]:
        read.extend(reference for reference in flop["pins"].values())
    read.extend(reference for _, reference in plan["replace"])
    read.extend(reference for _, _, reference in plan["rewire"])
    read.extend(reference for _, reference in plan["rewire_port"])
    for reference in read:
        if reference[0] == "new" and reference[1] in cell_nets and reference[1] not in outputs:
            outputs.append(reference[1])
    output_names = {}
    for number, net in enumerate(outputs):
        output_names[net] = f"out_{number}"
        lines.append(f"  assign out_{number} = {identifier(net)};")

    declarations = [f"  wire {identifier(cell['net'])};" for cell in plan["cells"]]
    ports = sorted(inputs) + [output_names[net] for net in outputs]
    text = [f"module cone({', '.join(ports)});"]
    text += [f"  input {name};" for name in sorted(inputs)]
    text += [f"  output {output_names[net]};" for net in outputs]
    text += declarations + lines + ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return inputs, output_names


# -----------------------------------------------------------------------------
# Liberty of the spare kinds
# -----------------------------------------------------------------------------

def spare_liberty(source, target, weights):
    text = open(source).read()
    header_end = text.index("  cell (")
    cells = []

    # ABC wants a buffer in its library; a mapped buffer becomes a plain
    # connection below
    for kind, master in list(KINDS.items()) + [("buffer", "sg13g2_buf_1")]:
        start = text.index(f"  cell ({master})")
        depth = 0
        position = text.index("{", start)
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        body = text[start:position + 1]
        area = float(re.search(r"area\s*:\s*([0-9.]+)", body).group(1))
        weight = 10.0 if kind == "buffer" else weights.get(kind, 1.0)
        body = re.sub(r"area\s*:\s*[0-9.]+", f"area : {area * weight:.4f}", body, count=1)
        cells.append(body)
    with open(target, "w") as handle:
        handle.write(text[:header_end] + "\n".join(cells) + "\n}\n")


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"spare_map: yosys failed, see {log}\n{result.stderr[-2000:]}")


# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map the change cones onto the spare kinds.")
    parser.add_argument("--plan", required=True, help="plan of eco/eco_cones.py")
    parser.add_argument("--spares", required=True, help="spare list of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--work", required=True, help="folder for the cone netlists and logs")
    parser.add_argument("--out", required=True, help="Tcl plan for meco_apply.tcl")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    plan = read_plan(args.plan)
    print(f"spare_map: plan with {len(plan['flops'])} new flops, {len(plan['cells'])} cone cells, "
          f"{len(plan['replace'])} replaced nets, {len(plan['rewire']) + len(plan['rewire_port'])} changed endpoints")

    # Spares by kind
    available = Counter()
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name = line.split()[0]
        found = re.match(r"spare_[^_]+_([a-z0-9]+)_\d+$", name)
        if found:
            available[found.group(1)] += 1
    print("spare_map: spares listed " + ", ".join(f"{kind} {count}" for kind, count in sorted(available.items())))
    if len(plan["flops"]) > available["dff"]:
        sys.exit(f"spare_map: {len(plan['flops'])} new flops, {available['dff']} spare flops")

    cone = os.path.join(args.work, "cone.v")
    inputs, output_names = cone_verilog(plan, cone)

    # ABC maps onto the spare kinds only. A kind that ABC uses beyond its
    # spares is made dearer and the cone mapped again.
    weights = {}
    mapped_path = os.path.join(args.work, "cone_mapped.v")
    for attempt in range(1, 9):
        library = os.path.join(args.work, "spare_kinds.lib")
        spare_liberty(args.liberty, library, weights)
        yosys(f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {cone}; hierarchy -top cone; "
              f"flatten; opt -purge; abc -liberty {library}; opt_clean -purge; "
              f"write_verilog -noattr {mapped_path}", os.path.join(args.work, f"map_{attempt}.log"))
        text = open(mapped_path).read()
        with open(mapped_path, "w") as handle:
            handle.write(re.sub(r"1'h([01])", r"1'b\1", text))
        _, instances, assigns = eco_cones.read_netlist(mapped_path)
        buffers = {name for name, (master, _) in instances.items() if master == "sg13g2_buf_1"}
        for name in buffers:
            assigns.append(([instances[name][1]["X"]], [instances[name][1]["A"]]))
            del instances[name]
        used = Counter(KIND_OF.get(master, master) for master, _ in instances.values())
        print(f"spare_map: mapping {attempt}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
        unknown = [kind for kind in used if kind not in KINDS]
        if unknown:
            sys.exit(f"spare_map: mapped cells outside the spare kinds: {unknown}")
        short = {kind: used[kind] - available[kind] for kind in used if used[kind] > available[kind]}
        if not short:
            break
        if all(kind in SUBSTITUTES for kind in short):
            spare = dict(available)
            for kind, count in used.items():
                spare[kind] = spare.get(kind, 0) - count
            if all(sum(max(spare.get(other, 0), 0) for other, _ in SUBSTITUTES[kind]) >= count
                   for kind, count in short.items()):
                break
        for kind in short:
            weights[kind] = weights.get(kind, 1.0) * 2.0
    else:
        sys.exit(f"spare_map: no mapping fits the spares: {dict(short)}")

    # The mapped cone must equal the cone of the search
    yosys(f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {cone}; rename cone gold; "
          f"read_verilog {mapped_path}; rename cone gate; flatten; "
          f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
          f"sat -verify -prove-asserts -show-ports miter", os.path.join(args.work, "equal.log"))
    print("spare_map: mapped cone proved equal to the searched cone")

    # Gates and their references
    port_inputs = {name: reference for name, reference in inputs.items()}
    driven = {}
    for name, (master, pins) in instances.items():
        output = "Y" if "Y" in pins else "X"
        driven[pins[output]] = name
    alias = {}
    for targets, sources in assigns:
        for target, source in zip(targets, sources):
            alias[target] = source

    order = {name: number for number, name in enumerate(sorted(instances))}
    gate_name = {name: f"meco_{order[name]}" for name in instances}

    def reference(net):
        while net in alias:
            net = alias[net]
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in port_inputs:
            return port_inputs[net]
        if net in driven:
            return ("new", gate_name[driven[net]] + "_net")
        sys.exit(f"spare_map: mapped net {net} has no source")

    gates = []
    for name, (master, pins) in sorted(instances.items(), key=lambda item: order[item[0]]):
        kind = KIND_OF[master]
        output = "Y" if "Y" in pins else "X"
        gates.append({"name": gate_name[name], "kind": kind, "output": output,
                      "pins": {pin: reference(value) for pin, value in pins.items() if pin != output},
                      "net": gate_name[name] + "_net"})

    # Kinds beyond their spares take a substitute with a tied or doubled input
    count = Counter(gate["kind"] for gate in gates)
    for gate in gates:
        kind = gate["kind"]
        if count[kind] <= available[kind]:
            continue
        for other, pin_map in SUBSTITUTES.get(kind, []):
            if count[other] < available[other]:
                gate["pins"] = {new_pin: (("const", old_pin) if old_pin in "01" else gate["pins"][old_pin])
                                for new_pin, old_pin in pin_map.items()}
                gate["kind"] = other
                gate["output"] = "X" if other in ("mux2", "xor2") else "Y"
                count[kind] -= 1
                count[other] += 1
                print(f"spare_map: {kind} {gate['name']} built from a spare {other}")
                break
    over = {kind: number for kind, number in count.items() if number > available[kind]}
    if over:
        sys.exit(f"spare_map: kinds beyond their spares: {over}")

    def outside(reference):
        if reference[0] == "new" and reference[1] in output_names:
            return reference_of_output[reference[1]]
        return reference

    reference_of_output = {}
    for net, name in output_names.items():
        reference_of_output[net] = reference(name)

    with open(args.out, "w") as handle:
        handle.write("# Generated by meco/spare_map.py from the plan of eco/eco_cones.py; do not edit\n\n")
        handle.write("# Existing nets by signal\n")
        for index, names in sorted(plan["equal"].items(), key=lambda item: int(item[0])):
            handle.write(f"meco_equal {index} {{{' '.join(tcl_quote(n) for n in names)}}}\n")
        handle.write("\n# Registers on spare flops\n")
        for flop in plan["flops"]:
            connections = " ".join(f"{pin} {{{' '.join(tcl_quote(w) for w in outside(ref))}}}"
                                   for pin, ref in sorted(flop["pins"].items()))
            outputs = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(flop["outputs"].items()))
            handle.write(f"meco_flop {tcl_quote(flop['name'])} {{{' '.join(flop['clock'])}}} "
                         f"{{{connections}}} {{{outputs}}}\n")
        handle.write("\n# Gates on spare gates\n")
        for gate in gates:
            connections = " ".join(f"{pin} {{{' '.join(tcl_quote(w) for w in outside(ref))}}}"
                                   for pin, ref in sorted(gate["pins"].items()))
            handle.write(f"meco_gate {tcl_quote(gate['name'])} {gate['kind']} "
                         f"{{{connections}}} {gate['output']} {tcl_quote(gate['net'])}\n")
        handle.write("\n# Replaced nets\n")
        for net, ref in plan["replace"]:
            handle.write(f"meco_replace {tcl_quote(net)} {{{' '.join(tcl_quote(w) for w in outside(tuple(ref)))}}}\n")
        handle.write("\n# Changed endpoints\n")
        for register, pin, ref in plan["rewire"]:
            handle.write(f"meco_rewire {tcl_quote(register)} {pin} "
                         f"{{{' '.join(tcl_quote(w) for w in outside(tuple(ref)))}}}\n")
        for port, ref in plan["rewire_port"]:
            handle.write(f"meco_rewire_port {tcl_quote(port)} {{{' '.join(tcl_quote(w) for w in outside(tuple(ref)))}}}\n")
    print(f"spare_map: {len(gates)} gates, " + ", ".join(f"{kind} {number} of {available[kind]}"
                                                       for kind, number in sorted(count.items())))


if __name__ == "__main__":
    main()
