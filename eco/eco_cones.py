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
import time
from collections import defaultdict

import eco_proof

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


# Leaves of the logic: ports, register and macro outputs by name, constants
def leaf_key(netlist, net):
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


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Both netlists are simulated with one set of random words on their leaves.
# The words only pick candidates: which endpoints changed, and which routed
# net may stand for an ECO net, is settled by proof.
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
        return leaf_key(self.netlist, net)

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
    parser.add_argument("--proof-log", required=True, help="log of the SAT sweeps")
    parser.add_argument("--seed", type=int, default=1171)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["texts"] = dict(cell["functions"])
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

    # Changed endpoints by proof: an endpoint is unchanged only where the SAT
    # sweep shows its function equal in both netlists, with register outputs
    # matched by name. An undecided endpoint counts as changed.
    started = time.time()
    graph = eco_proof.Graph()
    trees = eco_proof.function_trees(library)
    eco_logic = eco_proof.Cones(graph, eco, leaf_key, trees)
    routed_logic = eco_proof.Cones(graph, routed, leaf_key, trees)
    pairs = {}
    changed = []
    for point, net in sorted(eco_points.items()):
        if point[0] in absent:
            continue
        if point not in routed_points:
            changed.append(point)
            continue
        pairs[point] = (eco_logic.literal(net), routed_logic.literal(routed_points[point]))
    with open(args.proof_log, "w") as proof_log:
        verdicts = eco_proof.decide(graph, pairs, log=proof_log)
    tally = {verdict: sum(1 for v in verdicts.values() if v == verdict) for verdict in ("equal", "differ", "undecided")}
    print(f"eco_cones: {len(pairs)} endpoints compared by proof in {time.time() - started:.0f} s, "
          f"{tally['equal']} equal, {tally['differ']} differ, {tally['undecided']} undecided")
    clock_changes = []
    for point in sorted(pairs):
        if verdicts[point] == "equal":
            continue
        if verdicts[point] == "undecided":
            print(f"eco_cones: {point[0]} {point[1]} undecided, taken as changed")
        if base_pin(point[1]) == "CLK":
            clock_changes.append(point)
        else:
            changed.append(point)
    changed.sort()

    # Function of every routed net, and of every ECO net with the new
    # registers held at 0, in the graph of the change search
    base_literal = {net: routed_logic.literal(net) for net in routed.driver if routed.driver[net][0] != "port"}
    base_literal.update({net: routed_logic.literal(net) for net in routed.driver if routed.driver[net][0] == "port"})

    def held_key(netlist, net):
        key = leaf_key(netlist, net)
        if key is not None and key[0] == "reg" and key[1] in absent:
            return ("const", "0")
        return key

    held_logic = eco_proof.Cones(graph, eco, held_key, trees)

    # Routed nets that may stand for an ECO net, or for its complement, or
    # that equal it with the new registers held at 0 (the roots of a
    # replacement). Candidates come from equal simulation words and are kept
    # only where proved equal.
    def offered(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        master = routed.instances[driver[0]][0]
        if master.startswith("sg13g2_dlygate"):
            return False
        if routed.kind(driver[0]) in ("flop", "gate", "macro") and base_pin(driver[1]) == "GCLK":
            return False
        if routed.ports.get(net) == "output":
            return False
        return True

    class Held(Simulation):
        def leaf(self, key):
            if key[0] == "reg" and key[1] in absent:
                return 0
            return Simulation.leaf(self, key)

    held_sim = Held(eco, leaves, rng)
    words = defaultdict(list)
    for net in routed.driver:
        if offered(net):
            words[routed_sim.value(net)].append(net)
    cone_nets = set()
    stack = [eco_points[point] for point in changed]
    for key in absent:
        master, pins = eco.instances[eco.registers[key]]
        stack.extend(n for p, n in pins.items() if library[master]["pins"].get(base_pin(p)) == "input")
    while stack:
        net = stack.pop()
        if net in cone_nets or net is None:
            continue
        cone_nets.add(net)
        if eco_sim.leaf_key(net) is not None:
            continue
        origin = net
        while origin in eco.alias:
            origin = eco.alias[origin]
        name, pin = eco.driver[origin]
        master, pins = eco.instances[name]
        stack.extend(n for p, n in pins.items() if library[master]["pins"].get(p) == "input")

    started = time.time()
    limit = 16
    candidates = {}
    for net in sorted(cone_nets):
        key = eco_sim.leaf_key(net)
        if key is not None and key[0] == "reg" and key[1] in absent:
            continue
        value = eco_sim.value(net)
        literal = eco_logic.literal(net)
        for kind, word, target in (("same", value, literal), ("inverse", ~value & MASK, literal ^ 1)):
            found = words.get(word, ())
            if word in (0, MASK):
                found = [n for n in found if routed.kind(routed.driver[n][0]) == "tie"]
            for routed_net in found[:limit]:
                candidates[(kind, net, routed_net)] = (target, base_literal[routed_net])
        driver = eco.driver.get(net)
        if key is None and driver is not None and eco.kind(driver[0]) == "logic":
            held = held_sim.value(net)
            if held not in (0, MASK):
                for routed_net in words.get(held, ())[:limit]:
                    if routed.kind(routed.driver[routed_net][0]) == "logic":
                        candidates[("held", net, routed_net)] = (held_logic.literal(net), base_literal[routed_net])
    with open(args.proof_log, "a") as proof_log:
        candidate_verdicts = eco_proof.decide(graph, candidates, log=proof_log)
    proven = {"same": defaultdict(list), "inverse": defaultdict(list), "held": defaultdict(list)}
    for (kind, net, routed_net), verdict in sorted(candidate_verdicts.items()):
        if verdict == "equal":
            proven[kind][net].append(routed_net)
    print(f"eco_cones: {len(candidates)} candidate nets for {len(cone_nets)} ECO nets proved in "
          f"{time.time() - started:.0f} s, {sum(len(v) for v in proven['same'].values())} equal, "
          f"{sum(len(v) for v in proven['inverse'].values())} complement, "
          f"{sum(len(v) for v in proven['held'].values())} equal with the new registers at 0")

    # Plan of the patch. The proof below may reject offered nets, replaced
    # nets or endpoints taken as mended, and the plan is then made again
    # without them.
    def plan_once(banned_offers, banned_roots, forced):
        # Values of the routed nets, kept up to date as nets are replaced
        current = {}
        for net in set(routed.driver) | set(routed.loads):
            current[net] = routed_sim.value(net)
        replaced = set()
        stale = set()

        # Offered nets in the fanout of a replaced net no longer carry their
        # old function
        def eligible(net):
            return net not in replaced and net not in stale

        cells = {}
        nets = {}
        claims = []
        needed = []
        queued = set()
        equal_sets = {}

        def available(net, kind, excluded):
            return tuple(sorted(n for n in proven[kind].get(net, ()) if eligible(n) and n not in excluded))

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
                key = eco_sim.leaf_key(current_net)
                if key is not None and key[0] == "reg" and key[1] in absent:
                    local[current_net] = ("new", key[1] if key[2] == "Q" else f"{key[1]}_{key[2]}")
                    if key[1] not in queued and key[1] not in wanted:
                        wanted.append(key[1])
                    stack.pop()
                    continue
                found = available(current_net, "same", excluded)
                found = tuple(n for n in found if n not in banned_offers.get(current_net, ()))
                if not found and key is not None and key[0] == "port" and key[1] not in ("clk_core", "clk_fab"):
                    found = (key[1],)
                if found:
                    local[current_net] = offer(found)
                    if made is cells:
                        claims.append((current_net, found, False))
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
                found = available(current_net, "inverse", excluded)
                found = tuple(n for n in found if n not in banned_offers.get(current_net, ()))
                if found and eco.kind(name) != "buffer":
                    local[current_net] = ("new", f"{cell_name}_n_net")
                    if made is cells:
                        claims.append((current_net, found, True))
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

        replacements = []
        while True:
            open_points = [point for point in changed if point in targets and not matched(point, {})]
            if not open_points:
                break
            best = None
            for x in sorted(eco_cone):
                if eco_sim.leaf_key(x) is not None or available(x, "same", frozenset()):
                    continue
                if eco.kind(eco.driver[x][0]) != "logic":
                    continue
                for root in available(x, "held", frozenset()):
                    if root in replaced or root in banned_roots:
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
            stale.update(cone)
            frozen.update(used)
            for net in used:
                extra_loads[net].add(root)
            replacements.append({"net": root, "reference": reference, "fixed": fixed, "cells": -cost})
            print(f"eco_cones: {root} replaced, {fixed} endpoints mended by {-cost} cells")

        # Cones of the endpoints still changed, then of every new register they
        # reach
        rewires = []
        for point in changed:
            key, pin = point
            if point in targets and matched(point, {}) and point not in forced:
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
            scan_enable = tuple(sorted(n for n in routed.driver if offered(n) and eligible(n)
                                       and base_literal[n] == graph.input(("port", "scan_en"))))
            connections["SCE"] = offer(scan_enable)
            claims.append((None, scan_enable, False))
            outputs = {pin: key if pin == "Q" else f"{key}_{pin}" for pin, net in pins.items()
                       if library[master]["pins"].get(base_pin(pin)) == "output"}
            flops.append({"name": name, "key": key, "master": SCAN_TWIN.get(master, master), "pins": connections,
                          "outputs": outputs, "clock": clock})

        return {"cells": cells, "flops": flops, "replacements": replacements, "rewires": rewires,
                "equal_sets": equal_sets, "claims": claims, "queued": queued}

    # -------------------------------------------------------------------------
    # Proof of the plan
    # -------------------------------------------------------------------------

    # The routed netlist as the plan leaves it, cone cells, replaced nets and
    # rewired endpoints included, must equal the ECO netlist at every endpoint.
    # Every routed net that the plan offers for an ECO net must equal it as
    # well, since eco_apply.tcl takes whichever of them lies nearest.
    def prove_plan(plan):
        cells, flops, replacements, rewires = plan["cells"], plan["flops"], plan["replacements"], plan["rewires"]
        members = {str(number): found for found, number in plan["equal_sets"].items()}
        new_drivers = {}
        for name, cell in cells.items():
            new_drivers[cell["net"]] = ("cell", name)
        for flop in flops:
            for pin, net in flop["outputs"].items():
                new_drivers[net] = ("flop", flop["key"], pin)
        overrides = {replacement["net"]: replacement["reference"] for replacement in replacements}
        patched_cache = {}

        def patched(item):
            stack = [item]
            while stack:
                current_item = stack[-1]
                if current_item in patched_cache:
                    stack.pop()
                    continue
                kind, value = current_item
                inputs = {}
                tree = None
                if kind == "net" and value in overrides:
                    inputs = {"A": ("ref", overrides[value])}
                elif kind == "net":
                    key = leaf_key(routed, value)
                    if key is not None:
                        patched_cache[current_item] = int(key[1]) if key[0] == "const" else graph.input(key)
                        stack.pop()
                        continue
                    origin = value
                    while origin in routed.alias:
                        origin = routed.alias[origin]
                    name, pin = routed.driver[origin]
                    master, pins = routed.instances[name]
                    inputs = {p: ("net", n) for p, n in pins.items() if library[master]["pins"].get(p) == "input"}
                    tree = trees[(master, pin)]
                elif value[0] == "equal":
                    inputs = {"A": ("net", members[value[1]][0])}
                else:
                    driver = new_drivers.get(value[1])
                    if driver is None:
                        sys.exit(f"eco_cones: plan reads net {value[1]}, which no new cell drives")
                    if driver[0] == "flop":
                        patched_cache[current_item] = graph.input(("reg", driver[1], driver[2]))
                        stack.pop()
                        continue
                    cell = cells[driver[1]]
                    inputs = {p: ("ref", reference) for p, reference in cell["pins"].items()}
                    tree = trees[(cell["master"], cell["output"])]
                pending = [entry for entry in inputs.values() if entry not in patched_cache]
                if pending:
                    stack.extend(pending)
                    continue
                values = {p: patched_cache[entry] for p, entry in inputs.items()}
                patched_cache[current_item] = values["A"] if tree is None else eco_proof.build(graph, tree, values)
                stack.pop()
            return patched_cache[item]

        rewired = {(rewire["key"], rewire["pin"]): rewire["net"] for rewire in rewires if rewire["kind"] == "pin"}
        rewired.update({("port", rewire["name"]): rewire["net"] for rewire in rewires if rewire["kind"] == "port"})
        new_pins = {flop["key"]: flop for flop in flops}
        checks = {}
        for point, net in sorted(eco_points.items()):
            key, pin = point
            if key in absent:
                flop = new_pins.get(key)
                if flop is None:
                    continue
                if pin == "CLK":
                    clock = flop["clock"]
                    source = ("port", clock[1]) if clock[0] == "port" else \
                        ("reg", register_key(clock[1].replace("\\", "")), "GCLK")
                    checks[("endpoint", key, pin)] = (eco_logic.literal(net), graph.input(source))
                    continue
                checks[("endpoint", key, pin)] = (eco_logic.literal(net), patched(("ref", flop["pins"][pin])))
            elif point in rewired:
                checks[("endpoint", key, pin)] = (eco_logic.literal(net), patched(("ref", rewired[point])))
            elif point in routed_points:
                checks[("endpoint", key, pin)] = (eco_logic.literal(net), patched(("net", routed_points[point])))
            else:
                sys.exit(f"eco_cones: endpoint {key} {pin} has no counterpart in the plan")
        for eco_net, found, inverted in plan["claims"]:
            target = graph.input(("port", "scan_en")) if eco_net is None else eco_logic.literal(eco_net) ^ int(inverted)
            for net in found:
                checks[("offer", eco_net, net)] = (target, patched(("net", net)))
        with open(args.proof_log, "a") as proof_log:
            verdicts = eco_proof.decide(graph, checks, log=proof_log)
        return {check: verdict for check, verdict in verdicts.items() if verdict != "equal"}, len(checks)

    def reach(root):
        seen = {root}
        queue = [root]
        while queue:
            net = queue.pop()
            for name, pin in routed.loads.get(net, ()):
                if name == "port" or routed.kind(name) not in ("logic", "buffer"):
                    continue
                master, pins = routed.instances[name]
                for output_pin, out in pins.items():
                    if library[master]["pins"].get(base_pin(output_pin)) == "output" and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return seen

    banned_offers = defaultdict(set)
    banned_roots = set()
    forced = set()
    for attempt in range(1, 9):
        started = time.time()
        try:
            plan = plan_once(banned_offers, banned_roots, forced)
        except LookupError as error:
            print(f"eco_cones: {error}")
            return 1
        failed, count = prove_plan(plan)
        print(f"eco_cones: plan {attempt} proved in {time.time() - started:.0f} s, {count - len(failed)} of {count} "
              f"endpoints and offered nets equal")
        if not failed:
            break
        for check, verdict in sorted(failed.items(), key=lambda item: str(item[0])):
            print(f"eco_cones: plan {attempt} {verdict} at {check[0]} {check[1]} {check[2]}")
        offers = [check for check in failed if check[0] == "offer"]
        for _, eco_net, net in offers:
            banned_offers[eco_net].add(net)
        if offers:
            continue

        # Endpoints wrong with every offer right get a copied cone. A replaced
        # net that reaches more wrong endpoints than it mends is dropped.
        wrong = [(key, pin) for _, key, pin in failed]
        for replacement in plan["replacements"]:
            cone = reach(replacement["net"])
            hits = [point for point in wrong if routed_points.get(point) in cone]
            if len(hits) > replacement["fixed"]:
                banned_roots.add(replacement["net"])
        forced.update(wrong)
    else:
        print("eco_cones: no plan proved equal to the ECO netlist")
        return 1
    cells, flops, replacements, rewires = plan["cells"], plan["flops"], plan["replacements"], plan["rewires"]
    equal_sets, queued = plan["equal_sets"], plan["queued"]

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
        "proof": {"endpoints": len(pairs), **tally, "plan_attempts": attempt, "plan_checks": count},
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
