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
import eco_proof  # noqa: E402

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
    "inv":   [("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"}),
              ("aoi21", {"A1": "A", "A2": "1", "B1": "0"}), ("oai21", {"A1": "A", "A2": "0", "B1": "1"}),
              ("xor2", {"A": "A", "B": "1"})],
}

# The change is fitted into the register block's islands first
REGION = "registers"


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
# Cones as Verilog modules
# -----------------------------------------------------------------------------

def identifier(text):
    return "\\" + text + " "


def unescaped(name):
    return name.replace("\\", "")


# Logic of routed nets, copied from the ECO database's netlist down to
# register, macro and port outputs, and to the buffers of input ports
class Routed:
    def __init__(self, path, library):
        self.netlist = eco_cones.Netlist(path, library)
        self.library = library
        self.leaves = {}
        self.lines = []
        self.done = set()
        self.nodes = {}
        self.trees = eco_proof.function_trees(library)

    def resolve(self, net):
        while net in self.netlist.alias:
            net = self.netlist.alias[net]
        return net

    def load_count(self, net):
        loads = self.netlist.loads.get(self.resolve(net), [])
        return sum(1 for name, _ in loads if name == "port" or self.netlist.kind(name) != "diode")

    # The net that feeds an endpoint, past the buffers that serve it alone,
    # as meco_apply.tcl finds it in the database
    def feeding(self, name, pin):
        while True:
            net = self.resolve(self.netlist.instances[name][1][pin])
            if self.load_count(net) != 1:
                return net
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "buffer":
                return net
            name, pin = driver[0], "A"

    def port_feeding(self, port):
        driver = self.netlist.driver.get(self.resolve(port))
        if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "buffer":
            sys.exit(f"spare_map: port {port} has no output buffer")
        return self.feeding(driver[0], "A")

    # Every net of one signal's buffer tree, below its port or register, so
    # that the stage can take the one nearest to a spare
    def signal_nets(self, net):
        def plain_buffer(name):
            return name != "port" and self.netlist.kind(name) == "buffer" and \
                not self.netlist.instances[name][0].startswith("sg13g2_dlygate")

        root = self.resolve(net)
        while True:
            driver = self.netlist.driver.get(root)
            if driver is None or not plain_buffer(driver[0]):
                break
            root = self.resolve(self.netlist.instances[driver[0]][1]["A"])
        nets = []
        queue = [root]
        while queue:
            current = queue.pop()
            driver = self.netlist.driver.get(current)
            if driver is not None and driver[0] != "port":
                nets.append(current)
            for name, pin in self.netlist.loads.get(current, []):
                if plain_buffer(name):
                    queue.append(self.resolve(self.netlist.instances[name][1]["X"]))
        return nets

    def leaf(self, net):
        if net not in self.leaves:
            self.leaves[net] = f"leaf_{len(self.leaves)}"
        return self.leaves[net]

    # Leaves are register, macro and port outputs and the buffers of input
    # ports; a tie is a constant
    def classify(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            sys.exit(f"spare_map: routed net {net} has no driver")
        name = driver[0]
        kind = "port" if name == "port" else self.netlist.kind(name)
        if kind == "buffer":
            source = self.netlist.driver.get(self.netlist.source(net))
            if source is None or source[0] == "port":
                kind = "port"
        if kind in ("port", "flop", "gate", "macro"):
            return "leaf", driver
        return kind, driver

    def diagram(self, net, diagrams):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return int(net[-1])
        if net in self.nodes:
            return self.nodes[net]
        kind, (name, pin) = self.classify(net)
        if kind == "leaf":
            node = diagrams.variable(("net", net))
        elif kind == "tie":
            node = 1 if "tiehi" in self.netlist.instances[name][0] else 0
        else:
            master, pins = self.netlist.instances[name]
            inputs = {eco_cones.base_pin(p): self.diagram(value, diagrams) for p, value in pins.items()
                      if self.library[master]["pins"].get(eco_cones.base_pin(p)) == "input"}
            node = diagrams.apply_tree(self.trees[(master, pin)], inputs)
        self.nodes[net] = node
        return node

    def wire(self, net):
        net = self.resolve(net)
        if net.startswith("1'b"):
            return net
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            kind, driver = self.classify(current)
            name = driver[0]
            if kind == "leaf":
                self.lines.append(f"  assign {identifier('rw.' + current)} = {self.leaf(current)};")
            elif kind == "tie":
                level = "1" if "tiehi" in self.netlist.instances[name][0] else "0"
                self.lines.append(f"  assign {identifier('rw.' + current)} = 1'b{level};")
            else:
                master, pins = self.netlist.instances[name]
                inputs = {pin: self.resolve(value) for pin, value in pins.items()
                          if self.library[master]["pins"].get(eco_cones.base_pin(pin)) == "input"}
                pending = [value for value in inputs.values() if not value.startswith("1'b") and value not in self.done]
                if pending:
                    stack.extend(pending)
                    continue
                connections = [f".{pin}({value if value.startswith(chr(49) + chr(39)) else identifier('rw.' + value)})"
                               for pin, value in sorted(inputs.items())]
                connections.append(f".{driver[1]}({identifier('rw.' + current)})")
                self.lines.append(f"  {master} {identifier('r.' + name)}({', '.join(connections)});")
            self.lines.append(f"  wire {identifier('rw.' + current)};")
            self.done.add(current)
            stack.pop()
        return identifier("rw." + net)


class Cone:
    def __init__(self, plan, routed, far):
        self.far = far
        self.plan = plan
        self.routed = routed
        self.cell_nets = {cell["net"] for cell in plan["cells"]}
        self.flops = {}
        self.outputs = []
        self.old = {}
        for flop in plan["flops"]:
            for reference in flop["pins"].values():
                self.output(reference)
        for net, reference in plan["replace"]:
            self.output(reference, ("net", net))
        for register, pin, reference in plan["rewire"]:
            self.output(reference, ("pin", register, pin))
        for port, reference in plan["rewire_port"]:
            self.output(reference, ("port", port))

    def output(self, reference, old=None):
        if reference[0] != "new" or reference[1] not in self.cell_nets:
            return
        if reference[1] not in self.outputs:
            self.outputs.append(reference[1])
        if old is not None and self.routed is not None:
            if old[0] == "net":
                net = self.routed.resolve(unescaped(old[1]))
            elif old[0] == "pin":
                net = self.routed.feeding(unescaped(old[1]), old[2])
            else:
                net = self.routed.port_feeding(unescaped(old[1]))
            self.old[reference[1]] = net

    # Join of an output with its old net, as (join, diagram of the term), or
    # None where neither O | T nor O & T can give the new function
    def join_term(self, net, diagrams):
        trees = self.routed.trees
        cells = {cell["net"]: cell for cell in self.plan["cells"]}
        memo = {}

        def node(reference):
            kind, value = reference
            if kind == "equal":
                return self.routed.diagram(unescaped(self.plan["equal"][value][0]), diagrams)
            if value not in cells:
                return diagrams.variable(("flop", value))
            if value in memo:
                return memo[value]
            cell = cells[value]
            inputs = {pin: node(ref) for pin, ref in cell["pins"].items()}
            memo[value] = diagrams.apply_tree(trees[(cell["master"], cell["output"])], inputs)
            return memo[value]

        old = self.routed.diagram(self.old[net], diagrams)
        new = node(("new", net))
        if diagrams.conj(old, diagrams.negate(new)) == 0:
            return "or", diagrams.restrict(new, diagrams.negate(old))
        if diagrams.conj(new, diagrams.negate(old)) == 0:
            return "and", diagrams.restrict(new, old)
        return None

    def flop(self, value):
        if value not in self.flops:
            self.flops[value] = f"flop_{len(self.flops)}"
        return self.flops[value]

    # The plan's cells under a prefix, with the existing nets of the plan
    # read from ports or from the copied routed logic
    def gold(self, prefix, routed_equal, inputs):
        lines = []

        def signal(reference):
            kind, value = reference
            if kind == "equal":
                if routed_equal or value in self.far:
                    return self.routed.wire(unescaped(self.plan["equal"][value][0]))
                inputs[f"equal_{value}"] = reference
                return f"equal_{value}"
            if value in self.cell_nets:
                return identifier(prefix + value)
            name = self.flop(value)
            inputs[name] = reference
            return name

        for cell in self.plan["cells"]:
            connections = [f".{pin}({signal(reference)})" for pin, reference in sorted(cell["pins"].items())]
            connections.append(f".{cell['output']}({identifier(prefix + cell['net'])})")
            lines.append(f"  wire {identifier(prefix + cell['net'])};")
            lines.append(f"  {cell['master']} {identifier(prefix + cell['name'])}({', '.join(connections)});")
        return lines

    # The module that ABC maps. A direct output is the plan's cone; a patched
    # output combines the existing net of the old function with a term.
    def mapped(self, choices, path):
        inputs = {}
        self.routed_used = False
        lines = self.gold("a.", False, inputs)
        if any(choice in ("or", "and", "xor") for choice in choices.values()):
            lines += self.gold("b.", True, inputs)
        for number, net in enumerate(self.outputs):
            choice = choices.get(net, "direct")
            if choice == "direct":
                lines.append(f"  assign out_{number} = {identifier('a.' + net)};")
                continue
            old = f"old_{number}"
            if isinstance(choice, tuple):
                join, root, diagrams = choice
                inputs[old] = ("net", eco_cones.escaped(self.old[net]))
                names = {}
                for key in diagrams.levels:
                    names[key] = self.routed.leaf(key[1]) if key[0] == "net" else self.flop(key[1])
                    if key[0] == "flop":
                        inputs[names[key]] = ("new", key[1])
                term_lines, term = diagrams.verilog(root, f"t{number}.", names)
                lines += term_lines
                lines.append(f"  assign out_{number} = {old} {'|' if join == 'or' else '&'} {term};")
                continue
            inputs[old] = ("net", eco_cones.escaped(self.old[net]))
            new = identifier("b." + net)
            before = self.routed.wire(self.old[net])
            term = {"or": f"{old} | ({new} & ~{before})", "and": f"{old} & ({new} | ~{before})",
                    "xor": f"{old} ^ ({new} ^ {before})"}[choice]
            lines.append(f"  assign out_{number} = {term};")
        for net, name in self.routed.leaves.items():
            inputs[name] = ("nets", " ".join("{" + eco_cones.escaped(other) + "}"
                                             for other in self.routed.signal_nets(net)))
        body = self.routed.lines
        ports = sorted(inputs) + [f"out_{number}" for number in range(len(self.outputs))]
        text = [f"module cone({', '.join(ports)});"]
        text += [f"  input {name};" for name in sorted(inputs)]
        text += [f"  output out_{number};" for number in range(len(self.outputs))]
        text += body + lines + ["endmodule", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(text))
        return inputs

    # Reference and implementation over the same routed logic for the proof
    def check(self, inputs, path):
        ports = sorted(name for name in inputs if name.startswith(("flop_", "leaf_")))
        ports += sorted(set(self.flops.values()) - set(ports))
        gold = self.gold("g.", True, {})
        outputs = [f"out_{number}" for number in range(len(self.outputs))]
        connections = []
        for name, reference in sorted(inputs.items()):
            if name.startswith("equal_"):
                connections.append(f".{name}({self.routed.wire(unescaped(self.plan['equal'][reference[1]][0]))})")
            elif name.startswith("old_"):
                number = int(name.split("_")[1])
                connections.append(f".{name}({self.routed.wire(self.old[self.outputs[number]])})")
            else:
                connections.append(f".{name}({name})")
        connections += [f".{name}({name})" for name in outputs]
        ports = sorted(set(ports) | set(self.routed.leaves.values()))
        header = [f"  input {name};" for name in ports] + [f"  output {name};" for name in outputs]
        text = [f"module reference({', '.join(ports + outputs)});"] + header + self.routed.lines + gold
        text += [f"  assign out_{number} = {identifier('g.' + net)};" for number, net in enumerate(self.outputs)]
        text += ["endmodule", ""]
        text += [f"module implementation({', '.join(ports + outputs)});"] + header + self.routed.lines
        text += [f"  cone mapped({', '.join(connections)});", "endmodule", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(text))


# -----------------------------------------------------------------------------
# Binary decision diagrams for the join terms
# -----------------------------------------------------------------------------

# A changed output N whose old function O is still on a net can be made as
# O | T (where O implies N) or O & T (where N implies O), and T is then free
# wherever O alone decides. T is N restricted to the cases where it matters
# (Coudert and Madre's restrict), which keeps only the new condition.
class Diagrams:
    def __init__(self, limit=400000):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.limit = limit
        self.levels = {}

    def variable(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.make(self.levels[key], 0, 1)

    def level(self, node):
        return self.nodes[node][0] if node > 1 else 1 << 30

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            if len(self.nodes) > self.limit:
                raise OverflowError("diagram too large")
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def cofactors(self, node, level):
        if self.level(node) != level:
            return node, node
        return self.nodes[node][1], self.nodes[node][2]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = ("ite", f, g, h)
        if key in self.cache:
            return self.cache[key]
        level = min(self.level(f), self.level(g), self.level(h))
        f0, f1 = self.cofactors(f, level)
        g0, g1 = self.cofactors(g, level)
        h0, h1 = self.cofactors(h, level)
        result = self.make(level, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.negate(g), g)

    def restrict(self, f, care):
        if care == 0:
            return 0
        if care == 1 or f <= 1:
            return f
        key = ("restrict", f, care)
        if key in self.cache:
            return self.cache[key]
        level = min(self.level(f), self.level(care))
        f0, f1 = self.cofactors(f, level)
        c0, c1 = self.cofactors(care, level)
        if c0 == 0:
            result = self.restrict(f1, c1)
        elif c1 == 0:
            result = self.restrict(f0, c0)
        else:
            result = self.make(level, self.restrict(f0, c0), self.restrict(f1, c1))
        self.cache[key] = result
        return result

    def apply_tree(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.apply_tree(tree[1], pins))
        left = self.apply_tree(tree[1], pins)
        right = self.apply_tree(tree[2], pins)
        return {"and": self.conj, "or": self.disj, "xor": self.xor}[kind](left, right)

    # Verilog of a diagram: one multiplexer a node, over named variables
    def verilog(self, root, prefix, names):
        lines = []
        seen = {}
        stack = [root]
        while stack:
            node = stack.pop()
            if node <= 1 or node in seen:
                continue
            seen[node] = identifier(f"{prefix}{node}")
            stack.extend(self.nodes[node][1:])

        def signal(node):
            return f"1'b{node}" if node <= 1 else seen[node]

        keys = {level: key for key, level in self.levels.items()}
        for node, name in seen.items():
            level, low, high = self.nodes[node]
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = {names[keys[level]]} ? {signal(high)} : {signal(low)};")
        return lines, signal(root)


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
# Substitutes
# -----------------------------------------------------------------------------

def output_pin(kind):
    return "X" if kind in ("mux2", "xor2") else "Y"


# Each substitute must give its kind's function, from the Liberty of both
def check_substitutes(trees):
    for kind, options in SUBSTITUTES.items():
        for other, pin_map in options:
            diagrams = Diagrams()
            pins = sorted(set(pin for pin in pin_map.values() if pin not in "01"))
            variables = {pin: diagrams.variable(("pin", pin)) for pin in pins}
            wanted = diagrams.apply_tree(trees[(KINDS[kind], output_pin(kind))], variables)
            inputs = {new_pin: int(old_pin) if old_pin in "01" else variables[old_pin]
                      for new_pin, old_pin in pin_map.items()}
            built = diagrams.apply_tree(trees[(KINDS[other], output_pin(other))], inputs)
            if built != wanted:
                sys.exit(f"spare_map: substitute {other} {pin_map} does not give a {kind}")


# Moves of gates from a kind to one of its substitutes that bring the
# counts within a budget. Kinds with the fewest substitutes go first, so
# that an inverter does not take the last gate that a NAND2 could use.
def substitution(count, budget):
    count = Counter(count)
    moves = []
    for kind in sorted(SUBSTITUTES, key=lambda name: len(SUBSTITUTES[name])):
        while count[kind] > budget[kind]:
            others = [other for other, _ in SUBSTITUTES[kind] if count[other] < budget[other]]
            if not others:
                break
            count[kind] -= 1
            count[others[0]] += 1
            moves.append((kind, others[0]))
    over = {kind: number - budget[kind] for kind, number in count.items() if number > budget[kind]}
    return moves, count, over


def counts_text(count, budget):
    return ", ".join(f"{kind} {count[kind]} of {budget[kind]}" for kind in sorted(count) if count[kind])


# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map the change cones onto the spare kinds.")
    parser.add_argument("--plan", required=True, help="plan of eco/eco_cones.py")
    parser.add_argument("--spares", required=True, help="spare list of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--far", help="plan signals with no net near a spare, from meco/meco_nets.tcl")
    parser.add_argument("--work", required=True, help="folder for the cone netlists and logs")
    parser.add_argument("--out", required=True, help="Tcl plan for meco_apply.tcl")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    plan = read_plan(args.plan)
    print(f"spare_map: plan with {len(plan['flops'])} new flops, {len(plan['cells'])} cone cells, "
          f"{len(plan['replace'])} replaced nets, {len(plan['rewire']) + len(plan['rewire_port'])} changed endpoints")

    # Spares by kind, in all and in the register block's islands
    available = Counter()
    region = Counter()
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        columns = line.split()
        found = re.match(r"spare_[^_]+_([a-z0-9]+)_\d+$", columns[0])
        if found:
            available[found.group(1)] += 1
            if len(columns) > 3 and columns[3] == REGION:
                region[found.group(1)] += 1
    print("spare_map: spares listed " + ", ".join(f"{kind} {count}" for kind, count in sorted(available.items())))
    print(f"spare_map: spares in the {REGION} region " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(region.items())))
    if len(plan["flops"]) > available["dff"]:
        sys.exit(f"spare_map: {len(plan['flops'])} new flops, {available['dff']} spare flops")

    sys.setrecursionlimit(100000)
    library_cells = eco_cones.read_liberty([args.liberty])
    for cell in library_cells.values():
        cell["texts"] = dict(cell["functions"])
    routed = Routed(args.routed, library_cells)
    check_substitutes(routed.trees)
    far = set()
    if args.far:
        far = {line.strip() for line in open(args.far) if line.strip() and not line.startswith("#")}
    cone = Cone(plan, routed, far)
    if far:
        print(f"spare_map: signals made again from the nets that feed them, none of their nets lying near a spare: "
              f"{', '.join(sorted(far, key=int))}")
    print(f"spare_map: {len(cone.outputs)} cone outputs, {len(cone.old)} of them with an existing net of the old "
          f"function")

    def mapping(choices, weights, tag):
        source = os.path.join(args.work, f"cone_{tag}.v")
        target = os.path.join(args.work, f"cone_{tag}_mapped.v")
        library = os.path.join(args.work, f"spare_kinds_{tag}.lib")
        inputs = cone.mapped(choices, source)
        spare_liberty(args.liberty, library, weights)
        yosys(f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {source}; hierarchy -top cone; "
              f"flatten; techmap; opt -purge; abc -liberty {library}; opt_clean -purge; "
              f"write_verilog -noattr {target}", os.path.join(args.work, f"map_{tag}.log"))
        text = open(target).read()
        for statement in re.findall(r"assign\s+([^;]*);", text):
            if re.search(r"[|&^~?]", statement):
                sys.exit(f"spare_map: unmapped logic left in {target}: {statement[:80]}")
        with open(target, "w") as handle:
            handle.write(re.sub(r"1'h([01])", r"1'b\1", text))
        _, instances, assigns = eco_cones.read_netlist(target)
        for name in [name for name, (master, _) in instances.items() if master == "sg13g2_buf_1"]:
            assigns.append(([instances[name][1]["X"]], [instances[name][1]["A"]]))
            del instances[name]
        used = Counter(KIND_OF.get(master, master) for master, _ in instances.values())
        unknown = [kind for kind in used if kind not in KINDS]
        if unknown:
            sys.exit(f"spare_map: mapped cells outside the spare kinds: {unknown}")
        return {"inputs": inputs, "instances": instances, "assigns": assigns, "used": used, "path": target}

    # The mapped cone must equal the plan's cone, with every existing net
    # read as the routed logic that drives it
    def proved(result, tag):
        check = os.path.join(args.work, f"check_{tag}.v")
        cone.check(result["inputs"], check)
        command = ["yosys", "-q", "-l", os.path.join(args.work, f"proof_{tag}.log"), "-p",
                   f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {result['path']}; "
                   f"read_verilog {check}; flatten; "
                   f"miter -equiv -flatten -make_assert reference implementation miter; hierarchy -top miter; "
                   f"sat -verify -prove-asserts miter"]
        return subprocess.run(command, capture_output=True, text=True).returncode == 0

    # A changed output whose old function is still on a net may be made as
    # that net joined with a small term, instead of as its whole cone. Each
    # join is kept where it saves gates and the proof holds.
    choices = {net: "direct" for net in cone.outputs}
    best = mapping(choices, {}, "direct")
    print(f"spare_map: whole cones: {sum(best['used'].values())} gates")
    if not proved(best, "direct"):
        sys.exit("spare_map: the mapped whole cones differ from the plan")
    for net in cone.outputs:
        if net not in cone.old:
            continue
        diagrams = Diagrams()
        routed.nodes = {}
        try:
            found = cone.join_term(net, diagrams)
        except OverflowError:
            print(f"spare_map: output {net}: diagrams over their limit, no join tried")
            found = None
        joins = [(found[0], found[1], diagrams)] if found else []
        for join in joins:
            trial = dict(choices, **{net: join})
            tag = f"{cone.outputs.index(net)}_{join[0] + '_term' if isinstance(join, tuple) else join}"
            result = mapping(trial, {}, tag)
            if sum(result["used"].values()) >= sum(best["used"].values()) or not proved(result, tag):
                continue
            print(f"spare_map: output {net} as its old net with an {join[0] if isinstance(join, tuple) else join} term: "
                  f"{sum(result['used'].values())} gates")
            choices, best = trial, result

    # A kind that the register region cannot hold, even with substitutes,
    # is made dearer and the cone mapped again. Where no mapping fits, the
    # one with the fewest gates over the region is kept, and the binding
    # takes those gates from islands outside it.
    weights = {}
    fitted = None
    for attempt in range(1, 9):
        used = best["used"]
        _, _, over = substitution(used, region)
        print(f"spare_map: mapping {attempt}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())) +
              (f"; over the {REGION} region with substitutes: " +
               ", ".join(f"{kind} {number}" for kind, number in sorted(over.items())) if over else ""))
        if fitted is None or (sum(over.values()), sum(used.values())) < fitted[0]:
            fitted = ((sum(over.values()), sum(used.values())), best)
        if not over:
            break
        for kind in over:
            weights[kind] = weights.get(kind, 1.0) * 2.0
        best = mapping(choices, weights, f"weighted_{attempt}")
    best = fitted[1]
    if not proved(best, "final"):
        sys.exit("spare_map: the final mapping differs from the plan")
    print("spare_map: mapped cone proved equal to the plan's cone")
    inputs, instances, assigns = best["inputs"], best["instances"], best["assigns"]
    output_names = {net: f"out_{number}" for number, net in enumerate(cone.outputs)}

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

    # Kinds beyond the register region's spares take a substitute with a
    # tied or doubled input there, and only then spares outside it
    mapped_count = Counter(gate["kind"] for gate in gates)
    moves, _, over = substitution(mapped_count, region)
    if over:
        outer = Counter({kind: available[kind] - region[kind] for kind in available})
        spill = Counter({kind: mapped_count[kind] for kind in mapped_count})
        for kind, other in moves:
            spill[kind] -= 1
            spill[other] += 1
        spill = Counter({kind: spill[kind] - region[kind] for kind in spill if spill[kind] > region[kind]})
        spill_moves, _, beyond = substitution(spill, outer)
        if beyond:
            sys.exit(f"spare_map: kinds beyond their spares: {beyond}")
        moves += spill_moves
    for kind, other in moves:
        gate = next(gate for gate in gates if gate["kind"] == kind and not gate.get("substitute"))
        pin_map = dict(SUBSTITUTES[kind])[other]
        gate["pins"] = {new_pin: (("const", old_pin) if old_pin in "01" else gate["pins"][old_pin])
                        for new_pin, old_pin in pin_map.items()}
        gate["kind"] = other
        gate["output"] = output_pin(other)
        gate["substitute"] = kind
        print(f"spare_map: {kind} {gate['name']} built from a spare {other}")
    count = Counter(gate["kind"] for gate in gates)
    print(f"spare_map: {REGION} region: {counts_text(count, region)}")
    if over:
        print(f"spare_map: {sum(over.values())} gates over the {REGION} region ("
              + ", ".join(f"{kind} {number}" for kind, number in sorted(over.items()))
              + "), to be taken from islands outside it")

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
