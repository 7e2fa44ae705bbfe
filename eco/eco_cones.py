#!/usr/bin/env python3
# =============================================================================
# eco_cones.py    Changed registers and the cones to copy
# =============================================================================

import argparse
import heapq
import json
import random
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            opened = re.match(r'\s*(cell|pin|ff|latch|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
            if opened:
                group, name = opened.group(1), opened.group(2).strip()
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False,
                                                   "gate": False})
                    cell_depth = depth
                elif group in ("pin", "bus") and cell is not None:
                    pin = name
                    pin_depth = depth
                elif group in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
            elif cell is not None and pin is not None:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and attribute.group(1) == "direction":
                    cell["pins"][pin] = attribute.group(2).strip()
                if attribute and attribute.group(1) == "function":
                    cell["functions"][pin] = attribute.group(2).strip()
                if attribute and attribute.group(1) == "clock_gate_clock_pin":
                    cell["gate"] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|(\d+'[bB][01]+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\])?")


def expand(expression, widths):
    nets = []
    for match in TOKEN.finditer(expression):
        escaped, constant, plain, index, high, low = match.groups()
        if constant:
            bits = constant.split("'")[1][1:]
            nets.extend("1'b" + bit for bit in bits)
            continue
        name = escaped if escaped else plain
        if escaped:
            # an escaped name may be followed by a bit select: \name [3]
            rest = expression[match.end():]
            select = re.match(r"\s*\[\s*(\d+)\s*\]", rest)
            if select and not name.endswith("]"):
                name = f"{name}[{select.group(1)}]"
            nets.append(name)
            continue
        if index and low is not None:
            step = -1 if int(high) >= int(low) else 1
            nets.extend(f"{plain}[{i}]" for i in range(int(high), int(low) + step, step))
        elif index:
            nets.append(f"{plain}[{high}]")
        elif plain in widths:
            top, bottom = widths[plain]
            step = -1 if top >= bottom else 1
            nets.extend(f"{plain}[{i}]" for i in range(top, bottom + step, step))
        else:
            nets.append(plain)
    return nets


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    widths = {}
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declared:
            for name in declared.group(5).split(","):
                name = name.strip().lstrip("\\").strip()
                if declared.group(2):
                    widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if declared.group(1) != "wire":
                    ports[name] = declared.group(1)
            continue
        assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assigned:
            assigns.append((expand(assigned.group(1), widths), expand(assigned.group(2), widths)))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit(f"eco_cones: unreadable statement in {path}: {statement[:80]}")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", connections):
            nets = expand(expression, widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        instances[name] = (master, pins)
    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            top, bottom = widths[name]
            step = -1 if top >= bottom else 1
            for i in range(top, bottom + step, step):
                port_bits[f"{name}[{i}]"] = direction
        else:
            port_bits[name] = direction
    return port_bits, instances, assigns


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def base_pin(pin):
    return pin.split("[")[0]


def register_key(name):
    return name.split("$")[0]


def cell_kind(master, library):
    if master not in library:
        return "macro"
    cell = library[master]
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "flop"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)", master):
        return "tie"
    if master == "sg13g2_antennanp":
        return "diode"
    return "logic"


def function_class(master):
    return re.sub(r"_\d+$", "", master)


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            directions = library[master]["pins"] if master in library else None
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                direction = directions.get(base_pin(pin)) if directions else macro_direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = {}
        for targets, sources in assigns:
            for target, source in zip(targets, sources):
                self.alias[target] = source
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if self.kind(name) in ("flop", "gate", "macro"):
                self.registers[register_key(name)] = name

    def kind(self, name):
        return cell_kind(self.instances[name][0], self.library)

    # Buffers and assigns are transparent
    def source(self, net):
        seen = 0
        while True:
            while net in self.alias:
                net = self.alias[net]
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            if self.kind(driver[0]) != "buffer":
                return net
            net = self.instances[driver[0]][1].get("A")
            seen += 1
            if net is None or seen > 10000:
                return net


def macro_direction(pin):
    name = base_pin(pin)
    return "output" if name.endswith("DOUT") else "input"


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Both netlists are simulated with one set of random words on their leaves
# (register and macro outputs by name, ports, constants). Nets with equal
# words are taken as equal; the sign-off's equivalence proof settles it.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & {MASK}")


class Simulation:
    def __init__(self, netlist, leaves, rng):
        self.netlist = netlist
        self.leaves = leaves
        self.rng = rng
        self.cache = {}

    # Each leaf is 1 with its own odds in each of 16 segments of the word, from
    # 1 in 32 to 31 in 32, so that a change behind a wide AND or OR of rarely
    # set signals also shows
    def leaf(self, key):
        if key not in self.leaves:
            value = 0
            segment = WIDTH // 16
            for index in range(16):
                depth = self.rng.choice((1, 1, 2, 3, 5))
                bits = (1 << segment) - 1
                for _ in range(depth):
                    bits &= self.rng.getrandbits(segment)
                if self.rng.random() < 0.5:
                    bits ^= (1 << segment) - 1
                value |= bits << (index * segment)
            self.leaves[key] = value
        return self.leaves[key]

    def leaf_key(self, net):
        netlist = self.netlist
        while net in netlist.alias:
            net = netlist.alias[net]
        if net is None:
            return ("open",)
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("open", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        if netlist.kind(name) in ("flop", "gate", "macro"):
            return ("reg", register_key(name), pin)
        return None

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    self.cache[current] = MASK if key[1] == "1" else 0
                else:
                    self.cache[current] = self.leaf(key)
                stack.pop()
                continue
            origin = current
            while origin in netlist.alias:
                origin = netlist.alias[origin]
            name, pin = netlist.driver[origin]
            master, pins = netlist.instances[name]
            cell = netlist.library[master]
            inputs = {p: n for p, n in pins.items() if cell["pins"].get(p) == "input"}
            pending = [n for n in inputs.values() if n not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            function = cell["functions"].get(pin)
            if function is None:
                sys.exit(f"eco_cones: {master} has no function for {pin}")
            self.cache[current] = function({p: self.cache[n] for p, n in inputs.items()})
            stack.pop()
        return self.cache[net]


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def main():
    parser = argparse.ArgumentParser(description="Find the changed registers and plan the copy of their cones.")
    parser.add_argument("--eco-synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed base database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for eco_apply.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1171)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        if not cell["sequential"] and not cell["gate"]:
            cell["functions"] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
    eco = Netlist(args.eco_synth, library)
    routed = Netlist(args.routed, library)
    leaves = {}
    rng = random.Random(args.seed)
    eco_sim = Simulation(eco, leaves, rng)
    routed_sim = Simulation(routed, leaves, rng)

    # Endpoints: every input of a register, clock gate or macro, and every
    # output port, by name. The scan outputs are tied low in the RTL and
    # driven by the chains in the layout.
    def endpoints(netlist):
        points = {}
        for key, name in netlist.registers.items():
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if netlist.kind(name) == "macro":
                    if macro_direction(pin) != "input":
                        continue
                elif library[master]["pins"].get(base_pin(pin)) != "input":
                    continue
                points[(key, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    eco_points = endpoints(eco)
    routed_points = endpoints(routed)
    absent = {key for key in eco.registers if key not in routed.registers}
    changed = []
    clock_changes = []
    for point, net in sorted(eco_points.items()):
        if point[0] in absent:
            continue
        if point not in routed_points:
            changed.append(point)
            continue
        if eco_sim.value(net) != routed_sim.value(routed_points[point]):
            if base_pin(point[1]) == "CLK":
                clock_changes.append(point)
            else:
                changed.append(point)

    # Values of the routed nets, kept up to date as nets are replaced
    current = {}
    for net in set(routed.driver) | set(routed.loads):
        current[net] = routed_sim.value(net)
    replaced = set()

    # Nets offered for reuse. Delay cells, output ports and clock nets are
    # left out, and constants come only from tie cells.
    def eligible(net):
        if net in replaced:
            return False
        driver = routed.driver.get(net)
        if driver is None:
            return False
        if driver[0] != "port":
            master = routed.instances[driver[0]][0]
            if master.startswith("sg13g2_dlygate"):
                return False
            if routed.kind(driver[0]) in ("flop", "gate", "macro") and base_pin(driver[1]) == "GCLK":
                return False
            if current[net] in (0, MASK) and routed.kind(driver[0]) != "tie":
                return False
        else:
            # Ports are read through their input buffers
            return False
        if net in routed.ports and routed.ports[net] == "output":
            return False
        return True

    by_value = defaultdict(list)

    def index():
        by_value.clear()
        for net in routed.driver:
            if eligible(net):
                by_value[current[net]].append(net)

    index()

    cells = {}
    nets = {}
    needed = []
    queued = set()
    equal_sets = {}

    def available(value, excluded):
        return tuple(sorted(net for net in by_value.get(value, ()) if net not in excluded))

    def offer(found):
        if found not in equal_sets:
            equal_sets[found] = len(equal_sets)
        return ("equal", str(equal_sets[found]))

    # Copy of an ECO net's cone down to nets that the routed netlist holds,
    # none of them in excluded. Cells go to made, and the nets read to used.
    def copy(net, excluded=frozenset(), made=None, memo=None, used=None, wanted=None):
        made = cells if made is None else made
        memo = nets if memo is None else memo
        wanted = needed if wanted is None else wanted
        local = {}

        def known(item):
            if item in local:
                return local[item]
            if item in memo and memo[item][0] == "new":
                return memo[item]
            return None

        stack = [net]
        while stack:
            current_net = stack[-1]
            if known(current_net) is not None:
                stack.pop()
                continue
            value = eco_sim.value(current_net)
            key = eco_sim.leaf_key(current_net)
            if key is not None and key[0] == "reg" and key[1] in absent:
                local[current_net] = ("new", key[1] if key[2] == "Q" else f"{key[1]}_{key[2]}")
                if key[1] not in queued and key[1] not in wanted:
                    wanted.append(key[1])
                stack.pop()
                continue
            # A word that stays 0 or 1 says nothing: only a true constant
            # is taken from a tie cell
            constant = value in (0, MASK)
            found = available(value, excluded) if not constant or (key is not None and key[0] == "const") else ()
            if not found and key is not None and key[0] == "port" and key[1] not in ("clk_core", "clk_fab"):
                found = (key[1],)
            if found:
                local[current_net] = offer(found)
                if used is not None:
                    used.update(found)
                stack.pop()
                continue
            if key is not None:
                raise LookupError(f"leaf {key} has no routed net")
            origin = current_net
            while origin in eco.alias:
                origin = eco.alias[origin]
            name, pin = eco.driver[origin]
            master, pins = eco.instances[name]
            cell_name = "eco_" + name.strip("_").replace("$", "_")

            # One inverter serves where the routed netlist holds the complement
            found = available(~value & MASK, excluded) if not constant else ()
            if found and eco.kind(name) != "buffer":
                local[current_net] = ("new", f"{cell_name}_n_net")
                made[cell_name + "_n"] = {"master": "sg13g2_inv_1", "pins": {"A": offer(found)},
                                          "output": "Y", "net": f"{cell_name}_n_net"}
                if used is not None:
                    used.update(found)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if library[master]["pins"].get(p) == "input"}
            pending = [n for n in inputs.values() if known(n) is None]
            if pending:
                stack.extend(pending)
                continue
            if eco.kind(name) == "buffer":
                local[current_net] = known(inputs["A"])
                stack.pop()
                continue
            # Yosys, which sign-off reads the netlist with, refuses a net named
            # like a cell
            local[current_net] = ("new", f"{cell_name}_net")
            made[cell_name] = {"master": master, "pins": {p: known(n) for p, n in inputs.items()},
                               "output": pin, "net": f"{cell_name}_net"}
            stack.pop()
        for item, reference in local.items():
            if reference[0] == "new":
                memo[item] = reference
        return known(net)

    # -------------------------------------------------------------------------
    # Replacement of routed nets
    # -------------------------------------------------------------------------

    # A new signal usually enters the old logic at a few nets: the selector's
    # issue, say, is the old one gated by the stop. Where an ECO net, with
    # every new register held at 0, equals a routed net, the routed net's
    # loads can move to a copy of the ECO net instead of the cones below being
    # copied. A replacement is taken only where it mends changed endpoints and
    # leaves every other endpoint as it was, and the biggest gain goes first.
    class Held(Simulation):
        def leaf(self, key):
            if key[0] == "reg" and key[1] in absent:
                return 0
            return Simulation.leaf(self, key)

    held_sim = Held(eco, leaves, rng)
    targets = {point: eco_sim.value(eco_points[point]) for point in eco_points if point[0] not in absent
               and point in routed_points}
    points_at = defaultdict(list)
    for point in targets:
        points_at[routed_points[point]].append(point)

    def output_net(name):
        master, pins = routed.instances[name]
        for pin, net in pins.items():
            if library[master]["pins"].get(base_pin(pin)) == "output":
                return net
        return None

    def combinational(name):
        return routed.kind(name) in ("logic", "buffer")

    level = {}

    def level_of(net):
        stack = [net]
        while stack:
            item = stack[-1]
            if item in level:
                stack.pop()
                continue
            driver = routed.driver.get(item)
            if driver is None or driver[0] == "port" or not combinational(driver[0]):
                level[item] = 0
                stack.pop()
                continue
            master, pins = routed.instances[driver[0]]
            inputs = [n for p, n in pins.items() if library[master]["pins"].get(p) == "input" and n in current]
            pending = [n for n in inputs if n not in level]
            if pending:
                stack.extend(pending)
                continue
            level[item] = 1 + max((level[n] for n in inputs), default=0)
            stack.pop()
        return level[net]

    extra_loads = defaultdict(set)
    frozen = set()

    def fanout_cone(root):
        seen = {root}
        queue = [root]
        while queue:
            net = queue.pop()
            following = list(extra_loads.get(net, ()))
            for name, pin in routed.loads.get(net, ()):
                if name != "port" and combinational(name):
                    out = output_net(name)
                    if out is not None:
                        following.append(out)
            for out in following:
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
        return seen

    def propagate(root, value):
        changed_values = {root: value}
        heap = []
        queued_nets = set()

        def push_loads(net):
            for name, pin in routed.loads.get(net, ()):
                if name != "port" and combinational(name):
                    out = output_net(name)
                    if out is not None and out not in queued_nets:
                        queued_nets.add(out)
                        heapq.heappush(heap, (level_of(out), out))

        push_loads(root)
        while heap:
            _, net = heapq.heappop(heap)
            name, pin = routed.driver[net]
            master, pins = routed.instances[name]
            cell = library[master]
            inputs = {p: n for p, n in pins.items() if cell["pins"].get(p) == "input"}
            result = cell["functions"][pin]({p: changed_values.get(n, current.get(n, 0)) for p, n in inputs.items()})
            if result != current[net]:
                changed_values[net] = result
                push_loads(net)
        return changed_values

    def matched(point, values):
        net = routed_points[point]
        return values.get(net, current[net]) == targets[point]

    changed_set = set(changed)
    eco_cone = set()
    stack = [eco_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in eco_cone:
            continue
        eco_cone.add(net)
        if eco_sim.leaf_key(net) is not None:
            continue
        origin = net
        while origin in eco.alias:
            origin = eco.alias[origin]
        name, pin = eco.driver[origin]
        master, pins = eco.instances[name]
        stack.extend(n for p, n in pins.items() if library[master]["pins"].get(p) == "input")

    roots = defaultdict(list)
    for net in routed.driver:
        driver = routed.driver[net]
        if driver[0] != "port" and routed.kind(driver[0]) == "logic" and eligible(net):
            roots[current[net]].append(net)

    replacements = []
    while True:
        open_points = [point for point in changed if point in targets and not matched(point, {})]
        if not open_points:
            break
        best = None
        for x in sorted(eco_cone):
            if eco_sim.leaf_key(x) is not None or eco_sim.value(x) in by_value:
                continue
            if eco.kind(eco.driver[x][0]) != "logic":
                continue
            for root in roots.get(held_sim.value(x), ()):
                if root in replaced:
                    continue
                cone = fanout_cone(root)
                if cone & frozen:
                    continue
                made = {}
                used = set()
                try:
                    copy(x, excluded=cone, made=made, memo=dict(nets), used=used, wanted=list(needed))
                except LookupError:
                    continue
                values = propagate(root, eco_sim.value(x))
                fixed = broken = 0
                for net in values:
                    for point in points_at.get(net, ()):
                        now = values[net] == targets[point]
                        before = current[net] == targets[point]
                        if point in changed_set and now and not before:
                            fixed += 1
                        elif before and not now:
                            broken += 1
                if broken or not fixed:
                    continue
                score = (fixed, -len(made))
                if best is None or score > best[0]:
                    best = (score, x, root, cone)
        if best is None:
            break
        (fixed, cost), x, root, cone = best
        used = set()
        reference = copy(x, excluded=cone, used=used)
        values = propagate(root, eco_sim.value(x))
        current.update(values)
        replaced.add(root)
        frozen.update(used)
        for net in used:
            extra_loads[net].add(root)
        index()
        replacements.append({"net": root, "reference": reference, "fixed": fixed, "cells": -cost})
        print(f"eco_cones: {root} replaced, {fixed} endpoints mended by {-cost} cells")

    # Cones of the endpoints still changed, then of every new register they
    # reach
    rewires = []
    for point in changed:
        key, pin = point
        if point in targets and matched(point, {}):
            continue
        net = eco_points[point]
        reference = copy(net)
        if key == "port":
            rewires.append({"kind": "port", "name": pin, "net": reference})
        else:
            rewires.append({"kind": "pin", "register": routed.registers[key], "key": key, "pin": pin,
                            "net": reference})
    flops = []
    position = 0
    while position < len(needed):
        key = needed[position]
        position += 1
        if key in queued:
            continue
        queued.add(key)
        name = eco.registers[key]
        master, pins = eco.instances[name]
        if eco.kind(name) != "flop":
            sys.exit(f"eco_cones: new register {key} is a {eco.kind(name)}, not a flop")
        connections = {}
        clock = None
        for pin, net in sorted(pins.items()):
            if library[master]["pins"].get(base_pin(pin)) != "input":
                continue
            if pin == "CLK":
                origin = eco.source(net)
                driver = eco.driver.get(origin)
                clock = ("port", driver[1]) if driver[0] == "port" else \
                    ("gate", escaped(routed.registers[register_key(driver[0])]))
                continue
            connections[pin] = copy(net)
        connections["SCE"] = offer(available(leaves[("port", "scan_en")], frozenset()))
        outputs = {pin: key if pin == "Q" else f"{key}_{pin}" for pin, net in pins.items()
                   if library[master]["pins"].get(base_pin(pin)) == "output"}
        flops.append({"name": name, "key": key, "master": SCAN_TWIN.get(master, master), "pins": connections,
                      "outputs": outputs, "clock": clock})

    # Tcl plan, with names as the database holds them
    def reference(leaf):
        if leaf[0] == "equal":
            return "{equal " + leaf[1] + "}"
        return "{new {" + escaped(leaf[1]) + "}}"

    with open(args.plan, "w") as plan:
        plan.write("# Generated by eco/eco_cones.py from the ECO netlist and the routed base; do not edit\n\n")
        plan.write("# Existing nets by signal\n")
        for found, number in sorted(equal_sets.items(), key=lambda item: item[1]):
            names = " ".join("{" + escaped(n) + "}" for n in found)
            plan.write(f"eco_equal {number} {{{names}}}\n")
        plan.write("\n# New registers\n")
        for flop in flops:
            connections = " ".join(f"{pin} {reference(leaf)}" for pin, leaf in sorted(flop["pins"].items()))
            outputs = " ".join(f"{pin} {{{escaped(net)}}}" for pin, net in sorted(flop["outputs"].items()))
            plan.write(f"eco_flop {{{escaped(flop['name'])}}} {flop['master']} {{{' '.join(flop['clock'])}}} "
                       f"{{{connections}}} {{{outputs}}}\n")
        plan.write("\n# Cone cells\n")
        for name, cell in sorted(cells.items()):
            connections = " ".join(f"{pin} {reference(leaf)}" for pin, leaf in sorted(cell["pins"].items()))
            plan.write(f"eco_cell {{{escaped(name)}}} {cell['master']} {{{connections}}} {cell['output']} "
                       f"{{{escaped(cell['net'])}}}\n")
        plan.write("\n# Replaced nets\n")
        for replacement in replacements:
            plan.write(f"eco_replace {{{escaped(replacement['net'])}}} {reference(replacement['reference'])}\n")
        plan.write("\n# Changed endpoints\n")
        for rewire in rewires:
            if rewire["kind"] == "port":
                plan.write(f"eco_rewire_port {{{escaped(rewire['name'])}}} {reference(rewire['net'])}\n")
            else:
                plan.write(f"eco_rewire {{{escaped(rewire['register'])}}} {{{rewire['pin']}}} {reference(rewire['net'])}\n")

    report = {
        "registers": {"eco": len(eco.registers), "routed": len(routed.registers)},
        "new_flops": [flop["key"] for flop in flops],
        "absent_unused": sorted(absent - queued),
        "changed_endpoints": [list(point) for point in changed],
        "replaced_nets": replacements,
        "copied_endpoints": [[r.get("key", "port"), r.get("pin", r.get("name"))] for r in rewires],
        "clock_changes": [list(point) for point in clock_changes],
        "cells": {master: sum(1 for c in cells.values() if c["master"] == master)
                  for master in sorted({c["master"] for c in cells.values()})},
        "cells_total": len(cells),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    print(f"eco_cones: {len(flops)} new flops, {len(changed)} changed endpoints, {len(cells)} cone cells, "
          f"{len(clock_changes)} clock changes")
    for point in changed:
        print(f"  changed {point[0]} {point[1]}")
    for flop in flops:
        print(f"  new {flop['key']} on {' '.join(flop['clock'])}")
    return 1 if clock_changes else 0


if __name__ == "__main__":
    sys.exit(main())
