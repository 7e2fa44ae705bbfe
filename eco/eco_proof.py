# =============================================================================
# eco_proof.py    Endpoint equivalence proved by SAT sweeping
# =============================================================================

import os
import random
import re
import subprocess
import tempfile

# -----------------------------------------------------------------------------
# And-inverter graph
# -----------------------------------------------------------------------------

# A literal is twice a node number plus its complement bit. Node 0 is the
# constant 0, and every other node is an input or a two-input AND.
class Graph:
    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.keys = {}
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.fanins.append(None)
            node = len(self.fanins) - 1
            self.inputs[key] = 2 * node
            self.keys[node] = key
        return self.inputs[key]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if (a, b) not in self.table:
            self.fanins.append((a, b))
            self.table[(a, b)] = 2 * (len(self.fanins) - 1)
        return self.table[(a, b)]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    # Values are words, one bit for each pattern
    def evaluate(self, literals, values, mask):
        known = {0: 0}
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack[-1]
            if node in known:
                stack.pop()
                continue
            if self.fanins[node] is None:
                known[node] = values.get(self.keys[node], 0)
                stack.pop()
                continue
            pending = [literal >> 1 for literal in self.fanins[node] if literal >> 1 not in known]
            if pending:
                stack.extend(pending)
                continue
            a, b = self.fanins[node]
            known[node] = (known[a >> 1] ^ (mask if a & 1 else 0)) & (known[b >> 1] ^ (mask if b & 1 else 0))
            stack.pop()
        return [known[literal >> 1] ^ (mask if literal & 1 else 0) for literal in literals]


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

# Grammar of the kit's functions: ! * + ^, parentheses, pin names, 0 and 1
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return tree


def build(graph, tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return build(graph, tree[1], pins) ^ 1
    left = build(graph, tree[1], pins)
    right = build(graph, tree[2], pins)
    if kind == "and":
        return graph.conj(left, right)
    if kind == "or":
        return graph.disj(left, right)
    return graph.xor(left, right)


# -----------------------------------------------------------------------------
# Netlist cones
# -----------------------------------------------------------------------------

# Literals of one netlist's nets. The leaves (ports, register and macro
# outputs, constants) are inputs of the graph by the key that leaf_key gives,
# so both netlists share them.
class Cones:
    def __init__(self, graph, netlist, leaf_key, trees):
        self.graph = graph
        self.netlist = netlist
        self.leaf_key = leaf_key
        self.trees = trees
        self.cache = {}

    def literal(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = self.leaf_key(netlist, current)
            if key is not None:
                if key[0] == "const":
                    self.cache[current] = int(key[1])
                else:
                    self.cache[current] = self.graph.input(key)
                stack.pop()
                continue
            origin = current
            while origin in netlist.alias:
                origin = netlist.alias[origin]
            name, pin = netlist.driver[origin]
            master, pins = netlist.instances[name]
            directions = netlist.library[master]["pins"]
            inputs = {p: n for p, n in pins.items() if directions.get(p) == "input"}
            pending = [n for n in inputs.values() if n not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            tree = self.trees.get((master, pin))
            if tree is None:
                raise ValueError(f"{master} has no function for {pin}")
            self.cache[current] = build(self.graph, tree, {p: self.cache[n] for p, n in inputs.items()})
            stack.pop()
        return self.cache[net]


def function_trees(library):
    trees = {}
    for master, cell in library.items():
        if cell["sequential"] or cell["gate"]:
            continue
        for pin, text in cell["texts"].items():
            trees[(master, pin)] = parse_function(text)
    return trees


# -----------------------------------------------------------------------------
# Miter and ABC
# -----------------------------------------------------------------------------

def encode(number):
    out = bytearray()
    while number & ~0x7F:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


# Binary AIGER of the cones of the outputs: inputs first, then the ANDs in
# the graph's order, which is topological
def write_aiger(graph, outputs, path):
    needed = set()
    stack = [literal >> 1 for literal in outputs]
    while stack:
        node = stack.pop()
        if node == 0 or node in needed:
            continue
        needed.add(node)
        if graph.fanins[node] is not None:
            stack.extend(literal >> 1 for literal in graph.fanins[node])
    inputs = sorted(node for node in needed if graph.fanins[node] is None)
    ands = sorted(node for node in needed if graph.fanins[node] is not None)
    number = {0: 0}
    for index, node in enumerate(inputs + ands):
        number[node] = index + 1

    def renumber(literal):
        return 2 * number[literal >> 1] + (literal & 1)

    with open(path, "wb") as handle:
        handle.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        for literal in outputs:
            handle.write(f"{renumber(literal)}\n".encode())
        for node in ands:
            lhs = 2 * number[node]
            a, b = (renumber(literal) for literal in graph.fanins[node])
            a, b = max(a, b), min(a, b)
            handle.write(encode(lhs - a))
            handle.write(encode(a - b))
    return [graph.keys[node] for node in inputs]


def read_aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        count = int(header[4])
        return [int(handle.readline()) for _ in range(count)]


# Each pair of literals is "equal" where ABC's SAT sweep reduces its XOR to
# constant 0, "differ" where a counterexample of ABC's or a simulated word
# makes the two literals differ in the graph, and "undecided" otherwise.
def decide(graph, pairs, conflicts=100000, timeout=1800, log=None, rounds=8, seed=1171):
    verdicts = {}
    open_pairs = []
    for name, (a, b) in pairs.items():
        if a == b:
            verdicts[name] = "equal"
        else:
            open_pairs.append(name)
    if not open_pairs:
        return verdicts
    outputs = [graph.xor(*pairs[name]) for name in open_pairs]
    for name, literal in zip(open_pairs, outputs):
        if literal == 0:
            verdicts[name] = "equal"
    with tempfile.TemporaryDirectory(prefix="eco_proof_") as folder:
        miter = os.path.join(folder, "miter.aig")
        swept = os.path.join(folder, "swept.aig")
        status = os.path.join(folder, "status.txt")
        keys = write_aiger(graph, outputs, miter)
        command = f"&r {miter}; &ps; &fraig -x -C {conflicts} -F {status}; &ps; &w {swept}"
        try:
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=timeout)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = f"yosys-abc: time-out after {timeout} s"
        if log is not None:
            log.write(text)
        reduced = read_aiger_outputs(swept) if os.path.exists(swept) else []
        if len(reduced) != len(outputs):
            reduced = [None] * len(outputs)
        examples = {}
        if os.path.exists(status):
            for line in open(status):
                fields = line.split()
                if len(fields) == 2 and re.fullmatch(r"[01]+", fields[1]) and len(fields[1]) == len(keys):
                    examples[int(fields[0])] = fields[1]

    # Every counterexample is replayed on the graph, one bit of a word each
    indices = sorted(examples)
    values = {key: 0 for key in keys}
    for bit, index in enumerate(indices):
        for key, value in zip(keys, examples[index]):
            if value == "1":
                values[key] |= 1 << bit
    replayed = graph.evaluate([outputs[index] for index in indices], values, (1 << len(indices)) - 1)
    shown = {index for bit, (index, word) in enumerate(zip(indices, replayed)) if word >> bit & 1}

    # Outputs that the sweep left open are simulated on random words, with odds
    # of their own for each input, and a word that tells the two literals
    # apart shows the endpoint changed
    rest = [index for index, name in enumerate(open_pairs)
            if name not in verdicts and reduced[index] != 0 and index not in shown]
    generator = random.Random(seed)
    width = 4096
    for _ in range(rounds if rest else 0):
        values = {}
        for key in keys:
            word = generator.getrandbits(width)
            for _ in range(generator.choice((0, 0, 1, 2, 4))):
                word &= generator.getrandbits(width)
            values[key] = word ^ ((1 << width) - 1) if generator.random() < 0.5 else word
        words = graph.evaluate([outputs[index] for index in rest], values, (1 << width) - 1)
        shown.update(index for index, word in zip(rest, words) if word)
        rest = [index for index in rest if index not in shown]
        if not rest:
            break

    # The rest go to ABC's SAT solver one output at a time
    solved = {}
    if rest:
        with tempfile.TemporaryDirectory(prefix="eco_proof_") as folder:
            commands = []
            inputs = {}
            for index in rest:
                single = os.path.join(folder, f"output_{index}.aig")
                inputs[index] = write_aiger(graph, [outputs[index]], single)
                commands.append(f"&r {single}; &put; sat -C {conflicts}; "
                                f"write_cex {os.path.join(folder, f'example_{index}.txt')}")
            script = os.path.join(folder, "single.abc")
            with open(script, "w") as handle:
                handle.write("\n".join(commands) + "\n")
            try:
                result = subprocess.run(["yosys-abc", "-f", script], capture_output=True, text=True, timeout=timeout)
                text = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                text = f"yosys-abc: time-out after {timeout} s"
            if log is not None:
                log.write(text)
            answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", text, re.M)
            for position, index in enumerate(rest):
                if len(answers) == len(rest) and answers[position] == "UNSATISFIABLE":
                    solved[index] = "equal"
                    continue
                path = os.path.join(folder, f"example_{index}.txt")
                bits = open(path).read().split() if os.path.exists(path) else []
                if len(bits) == 1 and len(bits[0]) == len(inputs[index]):
                    example = {key: int(bit) for key, bit in zip(inputs[index], bits[0])}
                    if graph.evaluate([outputs[index]], example, 1)[0]:
                        solved[index] = "differ"

    for index, name in enumerate(open_pairs):
        if name in verdicts:
            continue
        if reduced[index] == 0 or solved.get(index) == "equal":
            verdicts[name] = "equal"
        elif index in shown or solved.get(index) == "differ":
            verdicts[name] = "differ"
        else:
            verdicts[name] = "undecided"
    return verdicts
