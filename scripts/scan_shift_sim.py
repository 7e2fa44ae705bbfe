#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py    Scan chain trace and shift simulation of the layout
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_list

BENCH = os.path.join(ROOT, "scripts", "scan_shift_sim.sv")
WRITE_NETLIST = os.path.join(ROOT, "scripts", "scan_shift_sim.tcl")

# Chains 0 to 7 on the core clock, chain 8 on the fabric clock
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_fab"]
SCAN_ENABLE = "scan_en"
TEST_MODE = "scan_mode"
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\$|$)")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    for line in open(path):
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
        if opened:
            group, name = opened.group(1), opened.group(2).strip()
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "ff": False,
                                               "clock_pin": None, "test_pin": None})
            elif group == "pin" and cell is not None:
                pin = name
                cell["pins"].setdefault(pin, None)
            elif group == "ff" and cell is not None:
                cell["ff"] = True
        elif "{" in line:
            stack.extend("group" for _ in range(line.count("{")))
        elif cell is not None and pin is not None and stack and stack[-1] == "pin":
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value.replace(" ", "")
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell["clock_pin"] = pin
                elif key == "clock_gate_test_pin" and value == "true":
                    cell["test_pin"] = pin
        for _ in range(line.count("}")):
            if not stack:
                break
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "cell":
                cell = None
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if cell["ff"] and "SCD" in cell["pins"] and "SCE" in cell["pins"]:
            kinds[name] = ("scan", {})
        elif cell["ff"]:
            kinds[name] = ("flop", {})
        elif cell["clock_pin"]:
            kinds[name] = ("gate", {"clock": cell["clock_pin"], "test": cell["test_pin"],
                                    "out": outputs[0] if outputs else None})
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0], "")
            if function == inputs[0]:
                kinds[name] = ("buffer", {"in": inputs[0], "out": outputs[0]})
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                kinds[name] = ("inverter", {"in": inputs[0], "out": outputs[0]})
    return kinds


def read_stub_ports(path):
    ports = {}
    module = None
    for line in open(path):
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            module = header.group(1)
            ports[module] = {}
            continue
        if module is None:
            continue
        declared = re.match(r"\s*(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\d+:\d+\])?\s*(\w+)\s*[,)]?", line)
        if declared:
            ports[module][declared.group(3)] = declared.group(1)
        if re.match(r"\s*\);", line) or re.match(r"\s*endmodule", line):
            module = None
    return ports


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def split_nets(expression, widths):
    nets = []
    position = 0
    text = expression.strip()
    while position < len(text):
        char = text[position]
        if char in " \t\n{},":
            position += 1
            continue
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            nets.append(text[position + 1:end])
            position = end
            continue
        constant = re.match(r"\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+", text[position:])
        if constant:
            nets.append(None)
            position += constant.end()
            continue
        plain = re.match(r"[A-Za-z_][\w$]*(\[\d+(:\d+)?\])?", text[position:])
        if not plain:
            raise CheckError(f"unreadable connection '{text}'")
        token = plain.group(0)
        position += plain.end()
        ranged = re.match(r"([\w$]+)\[(\d+):(\d+)\]$", token)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            nets.extend(f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step))
        elif "[" not in token and token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            nets.extend(f"{token}[{i}]" for i in range(high, low + step, step))
        else:
            nets.append(token)
    return nets


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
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
            names = [n.strip().lstrip("\\") for n in declared.group(5).split(",")]
            for name in names:
                if declared.group(2):
                    widths[name] = (int(declared.group(3)), int(declared.group(4)))
                if declared.group(1) != "wire":
                    ports[name] = declared.group(1)
            continue
        assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assigned:
            assigns.append((split_nets(assigned.group(1), widths), split_nets(assigned.group(2), widths)))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise CheckError(f"unreadable netlist statement '{statement[:80]}'")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)", connections):
            pins[pin] = split_nets(expression, widths)
        instances[name] = (master, pins)

    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for i in range(high, low + step, step):
                port_bits[f"{name}[{i}]"] = direction
        else:
            port_bits[name] = direction
    return port_bits, instances, assigns


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, port_bits, instances, assigns, kinds, directions):
        self.instances = instances
        self.kinds = kinds
        self.driver = {}
        self.sinks = defaultdict(list)
        for port, direction in port_bits.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.sinks[port].append(("port", port))
        missing = set()
        for name, (master, pins) in instances.items():
            if master not in directions:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: cell {master} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        if missing:
            raise CheckError(f"no model for cells {sorted(missing)}")
        for targets, sources in assigns:
            for target, source in zip(targets, sources):
                if target is not None and source is not None:
                    self.driver[target] = ("assign", source)
                    self.sinks[source].append(("assign", target))

    def kind(self, name):
        return self.kinds.get(self.instances[name][0], ("logic", {}))

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets or nets[0] is None:
            return None
        return nets[0]

    def loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                if name == "assign":
                    pending.append(pin)
                    continue
                if name != "port":
                    kind, detail = self.kind(name)
                    if kind in ("buffer", "inverter") and pin == detail["in"]:
                        output = self.net(name, detail["out"])
                        if output is not None:
                            pending.append(output)
                        continue
                found.append((name, pin))
        return found

    # Buffers, inverters and netlist assigns are followed, anything else ends
    def forward(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                elif name == "assign":
                    pending.append((pin, inverted))
                else:
                    kind, detail = self.kind(name)
                    if kind in ("buffer", "inverter") and pin == detail["in"]:
                        output = self.net(name, detail["out"])
                        if output is not None:
                            pending.append((output, inverted ^ (kind == "inverter")))
                    elif kind == "scan" and pin == "SCD":
                        found.append((name, pin, inverted))
        return found

    def backward(self, net, through_gates=False):
        inverted = 0
        while net is not None:
            source = self.driver.get(net)
            if source is None:
                return None, inverted
            name, pin = source
            if name == "port":
                return ("port", pin), inverted
            if name == "assign":
                net = pin
                continue
            kind, detail = self.kind(name)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net(name, detail["in"])
            elif kind == "gate" and through_gates:
                net = self.net(name, detail["clock"])
            else:
                return (name, pin), inverted
        return None, inverted


# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

# Level of a net driven by a tie cell, or None
def tie_level(design, net):
    source = design.driver.get(net) if net is not None else None
    if source is None or source[0] in ("port", "assign"):
        return None
    tie = spare_list.TIE_CELLS.get(design.instances[source[0]][0])
    return tie[1] if tie is not None and tie[0] == source[1] else None


# Listed spares are in the netlist as listed, and every listed flop sits on
# its tie nets with its output unread. Returns the listed flops.
def check_spares(design, spares):
    problems = []
    flops = set()
    for name, entry in sorted(spares.items()):
        if name not in design.instances:
            problems.append(f"listed spare {name} is not in the netlist")
            continue
        master = design.instances[name][0]
        if master != entry["master"]:
            problems.append(f"spare {name} is a {master}, listed as {entry['master']}")
        if design.kind(name)[0] != "scan":
            continue
        flops.add(name)
        for pin, level in spare_list.FLOP_TIES.items():
            net = design.net(name, pin)
            if tie_level(design, net) != level:
                problems.append(f"spare flop {name} has {pin} on {net or 'no net'}, not on a tie-{level} net")
        net = design.net(name, "Q")
        if net is not None and design.sinks.get(net):
            problems.append(f"spare flop {name} drives {net}")
    return flops, problems


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

def trace(design, spare_flops):
    problems = []
    scan_flops = [n for n in design.instances if design.kind(n)[0] == "scan" and n not in spare_flops]
    plain_flops = [n for n in design.instances if design.kind(n)[0] == "flop"]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, e.g. {plain_flops[0]}")

    # Clock of every scan flop
    clock = {}
    for name in scan_flops:
        root, inverted = design.backward(design.net(name, "CLK"), through_gates=True)
        if root is None or root[0] != "port" or inverted:
            problems.append(f"{name} has no rising-edge clock from a port ({root}, inverted {inverted})")
            clock[name] = None
        else:
            clock[name] = root[1]

    # Shift enables and clock-gate test enables
    bad_enable = []
    for name in scan_flops:
        root, inverted = design.backward(design.net(name, "SCE"))
        if root != ("port", SCAN_ENABLE) or inverted:
            bad_enable.append(name)
    if bad_enable:
        problems.append(f"{len(bad_enable)} scan flops take SCE from elsewhere than {SCAN_ENABLE}, e.g. {bad_enable[0]}")
    gates = [n for n in design.instances if design.kind(n)[0] == "gate"]
    for name in gates:
        test_pin = design.kind(name)[1]["test"]
        root = None
        inverted = 0
        if test_pin:
            root, inverted = design.backward(design.net(name, test_pin))
        if root != ("port", TEST_MODE) or inverted:
            problems.append(f"clock gate {name} is not forced on by {TEST_MODE} ({root})")

    # Walk each chain from scan_in to scan_out
    chains = []
    owner = {}
    for index, expected_clock in enumerate(CHAIN_CLOCKS):
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        ending = None
        while True:
            found = design.forward(net)
            where = flops[-1] if flops else f"scan_in[{index}]"
            if not found:
                problems.append(f"chain {index} is broken after {where}: its output reaches no scan input and no scan_out")
                break
            if len(found) > 1:
                targets = ", ".join(f"{n}.{p}" for n, p, _ in found[:4])
                problems.append(f"chain {index} forks after {where} into {targets}")
                break
            name, pin, parity = found[0]
            inverted ^= parity
            if name == "port":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                elif not flops:
                    problems.append(f"chain {index} holds no flop")
                else:
                    ending = pin
                break
            if name in owner:
                kind = "loops" if owner[name] == index else f"joins chain {owner[name]}"
                problems.append(f"chain {index} {kind} at {name}")
                break
            owner[name] = index
            flops.append(name)
            net = design.net(name, "Q")
            if net is None:
                problems.append(f"chain {index}: {name} has no Q net")
                break

        domains = sorted({clock.get(f) or "none" for f in flops})
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clocks {domains}")
        elif domains and domains[0] != expected_clock:
            problems.append(f"chain {index} is on {domains[0]}, not {expected_clock}")

        # A first stage is found by its name in fcd_sync and fcd_reset_sync,
        # or by its shape: data from the other clock and a single load, the
        # data input of a flop on its own clock.
        last = flops[-1] if flops else None
        if last is not None and ending is not None:
            first_stage = SYNC_FIRST_STAGE.search(last) is not None
            source, _ = design.backward(design.net(last, "D"))
            crossing = (source is not None and source[0] != "port" and design.kind(source[0])[0] == "scan"
                        and clock.get(source[0]) not in (None, clock.get(last)))
            loads = [(n, p) for n, p in design.loads(design.net(last, "Q")) if p != "SCD" and n != "port"]
            if crossing and len(loads) == 1 and loads[0][1] == "D" and clock.get(loads[0][0]) == clock.get(last):
                first_stage = True
            if first_stage:
                problems.append(f"chain {index} ends on the synchronizer first stage {last}")
        chains.append({"index": index, "clock": domains[0] if len(domains) == 1 else "mixed",
                       "flops": flops, "inverted": inverted, "last": last, "complete": ending is not None})

    unchained = [n for n in scan_flops if n not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
    return chains, problems, len(scan_flops), len(gates)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout and shift a pattern through them.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist is simulated")
    source.add_argument("--netlist", help="netlist written from a database")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--spares", help="spare list (default with --odb: spares.txt beside it)")
    parser.add_argument("--margin", type=int, default=128, help="bits shifted beyond twice the longest chain")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    report_path = os.path.join(out, "scan_shift.rpt")
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        for tool in ("yosys", "iverilog", "vvp") + (("openroad",) if args.odb else ()):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for path in (args.odb or args.netlist, args.liberty, BENCH):
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")

        # Netlist of the layout
        if args.odb:
            netlist = os.path.join(out, "layout.v")
            env = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist)
            run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", WRITE_NETLIST],
                os.path.join(out, "write_netlist.log"), args.timeout, env)
            if not os.path.isfile(netlist):
                raise CheckError("openroad wrote no netlist")
            say(f"Database  {os.path.abspath(args.odb)}")
        else:
            netlist = os.path.abspath(args.netlist)
            say(f"Netlist   {netlist}")

        # Cell models from the kit's Liberty, whose flops update Q in the
        # nonblocking region. The kit's own UDP models update it at once and
        # lose bits behind a zero-delay clock tree.
        cell_models = os.path.join(out, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}; "
             f"write_verilog -noattr {cell_models}"], os.path.join(out, "cells.log"), args.timeout,
            dict(os.environ, TMPDIR="/tmp"))

        # Trace
        cells = read_liberty(args.liberty)
        kinds = classify(cells)
        directions = {name: dict(cell["pins"]) for name, cell in cells.items()}
        directions.update(read_stub_ports(BENCH))
        port_bits, instances, assigns = read_netlist(netlist)
        design = Design(port_bits, instances, assigns, kinds, directions)
        spares_path = args.spares or (os.path.join(os.path.dirname(os.path.abspath(args.odb)), "spares.txt")
                                      if args.odb else None)
        try:
            spares = spare_list.load(spares_path, instances)
        except (spare_list.SpareError, OSError) as error:
            raise CheckError(str(error))
        spare_flops, spare_problems = check_spares(design, spares)
        chains, problems, scan_count, gate_count = trace(design, spare_flops)
        problems = spare_problems + problems

        if spares:
            say(f"Spare list {os.path.abspath(spares_path)}")
            say(f"Spares {len(spares)}, spare flops {len(spare_flops)} left out of the chains")
        else:
            say(f"Spare list none, no cell named spare_* ({spares_path or 'no path given'})")
        say(f"Scan flops {scan_count}, clock gates {gate_count}")
        say()
        say("Chain  Clock     Length  Inverted  Last flop")
        for chain in chains:
            say(f"{chain['index']:<5}  {chain['clock']:<8}  {len(chain['flops']):>6}  {chain['inverted']:>8}  {chain['last']}")
        say(f"Total            {sum(len(c['flops']) for c in chains):>6}")
        with open(os.path.join(out, "chains.txt"), "w") as order:
            for chain in chains:
                for name in chain["flops"]:
                    order.write(f"{chain['index']} {name}\n")
        if problems:
            say()
            for problem in problems:
                say(f"TRACE FAIL {problem}")
            raise CheckError(f"{len(problems)} chain or spare problems")

        # Shift simulation
        plan = os.path.join(out, "plan.hex")
        with open(plan, "w") as words:
            for chain in chains:
                words.write(f"{(chain['inverted'] << 16) | len(chain['flops']):08x}\n")
        cycles = 2 * max(len(c["flops"]) for c in chains) + args.margin
        image = os.path.join(out, "shift.vvp")
        compile_started = time.time()
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench", BENCH, cell_models, netlist],
            os.path.join(out, "compile.log"), args.timeout)
        simulate_started = time.time()
        simulation_log = os.path.join(out, "simulate.log")
        run(["vvp", "-n", image, f"+plan={plan}", f"+cycles={cycles}"], simulation_log, args.timeout)
        finished = time.time()

        results = {}
        mismatch_lines = []
        done = False
        for line in open(simulation_log):
            result = re.match(r"CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+)", line)
            if result:
                results[int(result.group(1))] = tuple(int(result.group(i)) for i in (2, 3, 4))
            elif line.startswith("MISMATCH"):
                mismatch_lines.append(line.strip())
            elif line.startswith("SCAN SHIFT DONE"):
                done = True
        if not done or sorted(results) != list(range(len(CHAIN_CLOCKS))):
            raise CheckError(f"simulation ended without a result for every chain, see {simulation_log}")

        say()
        say(f"Shift at 40 ns, {cycles} cycles, margin {args.margin}")
        say("Chain  Length  Compared  Mismatches")
        failed = 0
        for index in sorted(results):
            length, compared, mismatches = results[index]
            say(f"{index:<5}  {length:>6}  {compared:>8}  {mismatches:>10}")
            if mismatches or compared < length + args.margin:
                failed += 1
        for line in mismatch_lines[:20]:
            say(line)
        say(f"Compile {simulate_started - compile_started:.0f} s, simulation {finished - simulate_started:.0f} s")
        if failed:
            raise CheckError(f"{failed} chains do not shift")
    except CheckError as error:
        say(f"SCAN SHIFT FAIL {error}")
        say(f"Elapsed {time.time() - started:.0f} s")
        open(report_path, "w").write("\n".join(lines) + "\n")
        return 1

    say(f"SCAN SHIFT PASS ({len(CHAIN_CLOCKS)} chains)")
    say(f"Elapsed {time.time() - started:.0f} s")
    open(report_path, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
