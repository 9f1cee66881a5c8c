#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

CONST0 = "<const0>"
CONST1 = "<const1>"
PORT = "<port>"
CLOCK_PINS = ("CLK", "rclk", "wclk")


# LIBERTY
class LibCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False

    def pin_direction(self, pin):
        if pin in self.direction:
            return self.direction[pin]
        return self.direction.get(pin.split("[")[0])

    def inputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "input")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
    sequential = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            stack = []
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = cells.setdefault(name, LibCell(name))
                        cell_depth = depth + 1
                    elif cell is not None:
                        stack.append((kind, name, depth + 1))
                elif cell is not None:
                    if sequential.search(line):
                        cell.sequential = True
                    match = attribute.match(line)
                    if match and stack:
                        kind, name, _ = stack[-1]
                        if match.group(1) == "direction":
                            cell.direction[name] = match.group(2).strip()
                        elif kind == "pin":
                            cell.function[name] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                while stack and depth < stack[-1][2]:
                    stack.pop()
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    """A Liberty function (! * + ^ and parentheses) as a lambda on bit vectors, one bit a pattern."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_not():
        if peek() == "!":
            take()
            return "(MASK ^ " + parse_not() + ")"
        term = parse_atom()
        while peek() == "'":
            take()
            term = "(MASK ^ " + term + ")"
        return term

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if token not in inputs:
            raise ValueError(f"function {text} names {token}, which is no input")
        return "v[%d]" % inputs.index(token)

    body = parse_or()
    if position != len(tokens):
        raise ValueError("cannot read function " + text)
    return eval("lambda v, MASK: " + body)


def function_tree(text):
    """A Liberty function as a tree of ('and' | 'or' | 'xor', terms), ('not', term), ('pin', name), ('const', bit)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(kind, parse, operators):
        terms = [parse()]
        while peek() in operators:
            take()
            terms.append(parse())
        return (kind, terms) if len(terms) > 1 else terms[0]

    def parse_or():
        return group("or", parse_xor, ("+", "|"))

    def parse_xor():
        return group("xor", parse_and, ("^",))

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        term = parse_atom()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    return parse_or()


# VERILOG
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def read_verilog(path):
    """A flat netlist of cell instances, bit by bit; buses of macro pins become PIN[INDEX]."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [CONST1 if (number >> bit) & 1 else CONST0 for bit in reversed(range(int(width)))]
        name = name_of(token)
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return netlist.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.name = name_of(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bounds = (high, low)
            while True:
                name = name_of(take())
                if bounds:
                    netlist.ranges[name] = bounds
                if token != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for bit_left, bit_right in zip(left, right):
                netlist.cells["<assign>" + bit_left] = ("<assign>", {"A": bit_right, "Y": bit_left})
        elif token == "endmodule":
            break
        else:
            master = token
            instance = name_of(take())
            take()
            pins = {}
            while peek() != ")":
                if take() == ",":
                    continue
                pin = take()
                take()
                if peek() == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            take()
            take()
            netlist.cells[instance] = (master, pins)
    return netlist


def write_verilog(handle, netlist, unchecked):
    """The netlist bit by bit, for the equivalence check of the patch. Unchecked ports become wires."""
    def name(net):
        if net == CONST0:
            return "1'b0"
        if net == CONST1:
            return "1'b1"
        return "\\" + net + " "

    nets = set()
    for master, pins in netlist.cells.values():
        nets |= set(pins.values())
    ports = sorted(port for port in netlist.ports if not any(fnmatch.fnmatchcase(port, pattern) for pattern in unchecked))
    nets |= set(netlist.ports)
    handle.write(f"module {netlist.name} (" + ", ".join(name(port) for port in ports) + ");\n")
    for port in ports:
        handle.write(f"  {netlist.ports[port]} {name(port)};\n")
    for net in sorted(nets - set(ports) - {CONST0, CONST1}):
        handle.write(f"  wire {name(net)};\n")
    for instance, (master, pins) in netlist.cells.items():
        if master == "<assign>":
            handle.write(f"  assign {name(pins['Y'])} = {name(pins['A'])};\n")
            continue
        buses = defaultdict(dict)
        plain = {}
        for pin, net in pins.items():
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                plain[pin] = net
        connections = [f".{pin}({name(net)})" for pin, net in plain.items()]
        for pin, bits in buses.items():
            connections.append(f".{pin}({{" + ", ".join(name(bits[index]) for index in sorted(bits, reverse=True)) + "})")
        handle.write(f"  {master} {name(instance)} (" + ", ".join(connections) + ");\n")
    handle.write("endmodule\n")


# SIMULATION
ASSIGN = LibCell("<assign>")
ASSIGN.direction = {"A": "input", "Y": "output"}
ASSIGN.function = {"Y": "A"}
FUNCTIONS = {}


class Design:
    """A netlist with its cells' functions. Sources are input ports and the outputs of registers, clock gates
    and macros; sinks are output ports and their inputs."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.sinks = {}
        self.gates = {}
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.driver[name] = (PORT, name)
                self.sources[("port", name)] = name
            else:
                self.loads[name].append((PORT, name))
                self.sinks[("port", name)] = name
        for instance, (master, pins) in netlist.cells.items():
            cell = ASSIGN if master == "<assign>" else library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty cell {master} for {instance}")
            self.add_cell(instance, cell, pins)
        self.order_gates()
        self.source_key = {net: key for key, net in self.sources.items()}

    def add_cell(self, instance, cell, pins):
        for pin, net in pins.items():
            direction = cell.pin_direction(pin)
            if direction == "output":
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.loads[net].append((instance, pin))
            else:
                raise SystemExit(f"eco_patch: pin {pin} of {cell.name} has no direction")
        if cell.sequential or not cell.function:
            for pin, net in pins.items():
                if cell.pin_direction(pin) == "output":
                    self.sources[("pin", instance, pin)] = net
                else:
                    self.sinks[("pin", instance, pin)] = net
            return
        inputs = cell.inputs()
        outputs = []
        for pin, net in pins.items():
            if cell.pin_direction(pin) == "output":
                key = (cell.name, pin)
                if key not in FUNCTIONS:
                    FUNCTIONS[key] = compile_function(cell.function[pin], inputs)
                outputs.append((net, FUNCTIONS[key]))
        if outputs:
            self.gates[instance] = ([pins.get(name, CONST0) for name in inputs], outputs)

    def order_gates(self):
        waiting = {}
        users = defaultdict(list)
        ready = []
        driven = {net for net, (instance, _) in self.driver.items() if instance in self.gates}
        for instance, (inputs, _) in self.gates.items():
            missing = {net for net in inputs if net in driven}
            waiting[instance] = len(missing)
            for net in missing:
                users[net].append(instance)
            if not missing:
                ready.append(instance)
        self.order = []
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            for net, _ in self.gates[instance][1]:
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(self.order) != len(self.gates):
            stuck = [instance for instance, count in waiting.items() if count > 0][:10]
            raise SystemExit(f"eco_patch: combinational loop through {stuck}")
        self.rank = {instance: index for index, instance in enumerate(self.order)}

    def simulate(self, seeds, width):
        mask = (1 << width) - 1
        values = defaultdict(int, seeds)
        values[CONST1] = mask
        for instance in self.order:
            inputs, outputs = self.gates[instance]
            vector = [values[net] for net in inputs]
            for net, function in outputs:
                values[net] = function(vector, mask)
        return values

    def fanout_gates(self, nets):
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            for instance, _ in self.loads.get(net, []):
                if instance in self.gates and instance not in seen:
                    seen.add(instance)
                    work += [output for output, _ in self.gates[instance][1]]
        return sorted(seen, key=self.rank.get)

    def resimulate(self, values, forced, width):
        """Values with some nets forced, and every gate behind them evaluated again."""
        mask = (1 << width) - 1
        changed = dict(forced)
        for instance in self.fanout_gates(forced):
            inputs, outputs = self.gates[instance]
            vector = [changed.get(net, values[net]) for net in inputs]
            for net, function in outputs:
                if net not in forced:
                    changed[net] = function(vector, mask)
        return changed

    def local_cone(self, net, inside):
        """The nets that lead to a net through nets that satisfy inside, the net itself included."""
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen or (current != net and not inside(current)):
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver and driver[0] in self.gates:
                work += self.gates[driver[0]][0]
        return {current for current in seen if current == net or inside(current)}

    def is_buffer(self, instance):
        master, pins = self.netlist.cells[instance]
        cell = ASSIGN if master == "<assign>" else self.library[master]
        outputs = [pin for pin in cell.function if cell.pin_direction(pin) == "output"]
        return len(outputs) == 1 and cell.inputs() == [cell.function[outputs[0]].strip("() ")]


# PATTERNS
def source_word(key):
    return re.sub(r"\[\d+\]$", "", key[1].split("$")[0])


def random_seeds(base, new, width, seed, block=256):
    """Equal random values on the sources that both netlists have. Each word of sources takes a kind of value
    for each block of patterns: even, sparse or dense bits, and for a wide word also one-hot, all zeros or all
    ones, so that one-hot selects, wide gates and equal words also take both values."""
    for key in new.sources:
        if key not in base.sources:
            raise SystemExit(f"eco_patch: the new netlist's source {' '.join(key[1:])} is not in the base, "
                             "and the ECO may add no register")
    generator = random.Random(seed)
    words = defaultdict(list)
    for key in sorted(base.sources, key=str):
        words[source_word(key)].append(key)
    blocks = max(1, width // block)
    full = (1 << block) - 1
    base_seeds = {}
    new_seeds = {}
    for word in sorted(words):
        keys = words[word]
        kinds = [("even",)] * 3 + [("sparse", 2), ("sparse", 4), ("sparse", 6), ("dense", 2), ("dense", 4)]
        if len(keys) >= 8:
            kinds += [("onehot",)] * 3 + [("zeros",), ("ones",)]
        values = [0] * len(keys)
        for index in range(blocks):
            kind = generator.choice(kinds)
            shift = index * block
            if kind[0] == "onehot":
                bits = [0] * len(keys)
                for pattern in range(block):
                    bits[generator.randrange(len(keys))] |= 1 << pattern
                for position in range(len(keys)):
                    values[position] |= bits[position] << shift
                continue
            for position in range(len(keys)):
                if kind[0] == "zeros":
                    bits = 0
                elif kind[0] == "ones":
                    bits = full
                else:
                    bits = generator.getrandbits(block)
                    for _ in range(kind[1] - 1 if kind[0] != "even" else 0):
                        bits &= generator.getrandbits(block)
                    if kind[0] == "dense":
                        bits ^= full
                values[position] |= bits << shift
        for key, value in zip(keys, values):
            base_seeds[base.sources[key]] = value
            if key in new.sources:
                new_seeds[new.sources[key]] = value
    return base_seeds, new_seeds


# PROOF
class Miter:
    """Proves that a net of the new netlist equals a base net over the shared sources, by a SAT solver on the
    two cones. A cone that is too large, or a solver that gives no answer in time, proves nothing."""

    def __init__(self, solver, folder, limit=20000, seconds=20):
        self.solver = solver
        self.folder = folder
        self.limit = limit
        self.seconds = seconds
        self.trees = {}
        self.proofs = 0
        self.refutations = 0
        self.unknown = 0

    def encode(self, design, net, clauses, variables, memo):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if (id(design), current) in memo or current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            driver = design.driver.get(current)
            if driver and driver[0] in design.gates:
                stack += [(input_net, False) for input_net in design.gates[driver[0]][0]]
            if len(seen) > self.limit:
                return None
        for current in order:
            self.encode_net(design, current, clauses, variables, memo)
        return memo[(id(design), net)]

    def encode_net(self, design, net, clauses, variables, memo):
        def fresh():
            variables[0] += 1
            return variables[0]

        driver = design.driver.get(net)
        if net in (CONST0, CONST1) or driver is None or driver[0] not in design.gates:
            if net == CONST0 or net == CONST1:
                literal = fresh()
                clauses.append([literal] if net == CONST1 else [-literal])
            else:
                key = design.source_key.get(net, ("undriven", id(design), net))
                if key not in variables[1]:
                    variables[1][key] = fresh()
                literal = variables[1][key]
            memo[(id(design), net)] = literal
            return
        instance = driver[0]
        master, pins = design.netlist.cells[instance]
        cell = ASSIGN if master == "<assign>" else design.library[master]
        inputs = {}
        for pin in cell.inputs():
            pin_net = pins.get(pin, CONST0)
            if pin_net in (CONST0, CONST1):
                literal = fresh()
                clauses.append([literal] if pin_net == CONST1 else [-literal])
                inputs[pin] = literal
            else:
                inputs[pin] = memo[(id(design), pin_net)]

        def tseitin(tree):
            kind = tree[0]
            if kind == "pin":
                return inputs[tree[1]]
            if kind == "const":
                literal = fresh()
                clauses.append([literal] if tree[1] else [-literal])
                return literal
            if kind == "not":
                return -tseitin(tree[1])
            terms = [tseitin(term) for term in tree[1]]
            result = terms[0]
            if kind == "xor":
                for term in terms[1:]:
                    output = fresh()
                    clauses.extend([[-output, result, term], [-output, -result, -term], [output, -result, term],
                                    [output, result, -term]])
                    result = output
                return result
            output = fresh()
            if kind == "and":
                clauses.extend([[-output, term] for term in terms])
                clauses.append([output] + [-term for term in terms])
            else:
                clauses.extend([[output, -term] for term in terms])
                clauses.append([-output] + terms)
            return output

        for pin, pin_net in pins.items():
            if cell.pin_direction(pin) == "output":
                key = (master, pin)
                if key not in self.trees:
                    self.trees[key] = function_tree(cell.function[pin])
                memo[(id(design), pin_net)] = tseitin(self.trees[key])

    def miter(self, new_design, new_net, base_design, base_net):
        clauses = []
        variables = [0, {}]
        memo = {}
        left = self.encode(new_design, new_net, clauses, variables, memo)
        right = self.encode(base_design, base_net, clauses, variables, memo) if left is not None else None
        if left is None or right is None:
            return None
        clauses.append([left, right])
        clauses.append([-left, -right])
        return clauses, variables

    def solve(self, clauses, count, model):
        path = f"{self.folder}/miter.cnf"
        with open(path, "w") as handle:
            handle.write(f"p cnf {count} {len(clauses)}\n")
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        try:
            result = subprocess.run([self.solver] + (["-m"] if model else []) + [path], capture_output=True, text=True,
                                    timeout=self.seconds)
        except subprocess.TimeoutExpired:
            return None, None
        lines = result.stdout.split("\n")
        answer = lines[0].strip() if lines else ""
        literals = {int(token) for line in lines[1:] for token in line.split() if token.lstrip("-").isdigit()}
        return answer, literals

    def equal(self, new_design, new_net, base_design, base_net):
        """True where proved equal, False where a difference exists, None where the proof gives no answer."""
        built = self.miter(new_design, new_net, base_design, base_net)
        answer = self.solve(built[0], built[1][0], False)[0] if built else None
        if answer == "unsat":
            self.proofs += 1
            return True
        if answer == "sat":
            self.refutations += 1
            return False
        self.unknown += 1
        return None

    def difference(self, new_design, new_net, base_design, base_net):
        """Values of the sources under which the two nets differ: empty where they are equal, None where the
        solver gives no answer."""
        built = self.miter(new_design, new_net, base_design, base_net)
        if not built:
            return None
        answer, literals = self.solve(built[0], built[1][0], True)
        if answer == "unsat":
            return {}
        if answer != "sat":
            return None
        return {key: int(variable in literals) for key, variable in built[1][1].items() if isinstance(key, tuple)
                and key[0] in ("port", "pin")}


# PATCH
class Patch:
    def __init__(self, base, new, base_values, new_values, width, prefix, locations):
        self.base = base
        self.new = new
        self.base_values = base_values
        self.new_values = new_values
        self.mask = (1 << width) - 1
        self.width = width
        self.prefix = prefix
        self.locations = locations
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnect = []
        self.resolved = {}
        self.forbidden = set()
        self.suspect = set()
        self.miter = None
        self.proved = {}
        self.index_signatures()

    def index_signatures(self):
        self.by_signature = defaultdict(list)
        for net in self.base.driver:
            self.by_signature[self.base_values[net]].append(net)

    def depth(self, net):
        depth = 0
        while depth < 64:
            driver = self.base.driver.get(net)
            if driver is None or driver[0] not in self.base.gates or not self.base.is_buffer(driver[0]):
                break
            net = self.base.gates[driver[0]][0][0]
            depth += 1
        return depth

    def constant_cell(self, design, net):
        driver = design.driver.get(net)
        return bool(driver) and driver[0] in design.netlist.cells and \
            design.netlist.cells[driver[0]][0].startswith(("TIEHI", "TIELO"))

    def match(self, net, anchor=None):
        """The base net that serves for a net of the new netlist, or None."""
        if net in self.suspect:
            return None
        value = self.new_values[net]
        candidates = [candidate for candidate in self.by_signature.get(value, []) if candidate not in self.forbidden]
        ones = bin(value).count("1")
        if value in (0, self.mask):
            if not self.constant_cell(self.new, net):
                return None
            candidates = [candidate for candidate in candidates if self.constant_cell(self.base, candidate)]
        elif min(ones, self.width - ones) < self.width >> 9 and self.new.driver[net][0] in self.new.gates:
            # A gate output that the patterns seldom move is copied, since an equal signature says little.
            return None
        if not candidates:
            return None

        def cost(candidate):
            distance = 0.0
            driver = self.base.driver[candidate][0]
            if anchor and driver in self.locations:
                place = self.locations[driver]
                distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return (self.depth(candidate), distance, candidate)

        # Equal signatures are a hint, and each match that the patch uses is proved, the cheapest first.
        for candidate in sorted(candidates, key=cost)[:4]:
            key = self.new.source_key.get(net)
            if key is not None and self.base.source_key.get(candidate) == key:
                return candidate
            if self.miter is None:
                return candidate
            if (net, candidate) not in self.proved:
                self.proved[(net, candidate)] = self.miter.equal(self.new, net, self.base, candidate)
            if self.proved[(net, candidate)]:
                return candidate
        return None

    def resolve(self, net, anchor=None):
        """A base net with the function of a new net: a match, or the output of copied gates."""
        if net in self.resolved:
            return self.resolved[net]
        found = self.match(net, anchor)
        if found is not None:
            self.resolved[net] = found
            return found
        driver = self.new.driver.get(net)
        if driver is None or driver[0] not in self.new.gates:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no match in the base and no gate to copy")
        instance = driver[0]
        master, pins = self.new.netlist.cells[instance]
        cell = self.new.library[master]
        name = self.prefix + re.sub(r"[^A-Za-z0-9_]", "_", instance).strip("_")
        self.cells.append((name, master))
        for pin, pin_net in pins.items():
            if cell.pin_direction(pin) == "output":
                copy = self.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", pin_net).strip("_")
                self.nets.append(copy)
                self.resolved[pin_net] = copy
                self.connections.append((name, pin, copy))
        for pin, pin_net in pins.items():
            if cell.pin_direction(pin) == "input":
                self.connections.append((name, pin, self.resolve(pin_net, anchor)))
        return self.resolved[net]


def differing_sinks(base, new, base_values, new_values, unchecked):
    changed = []
    for key, net in sorted(new.sinks.items(), key=lambda item: str(item[0])):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in unchecked):
            continue
        if key not in base.sinks:
            raise SystemExit(f"eco_patch: the new netlist's sink {' '.join(key[1:])} is not in the base")
        if new_values[net] != base_values[base.sinks[key]]:
            changed.append(key)
    return changed


def build_patch(base, new, library, signatures, arguments, locations, forced, miter, report):
    """Rectification points, copied cones and dead gates for one set of sinks to rebuild."""
    width = arguments.patterns
    base_values = dict(signatures[0])
    new_values = signatures[1]
    patch = Patch(base, new, base_values, new_values, width, arguments.prefix, locations)
    patch.miter = miter
    new_signatures = {new_values[net] for net in new.driver}
    changed = differing_sinks(base, new, base_values, new_values, arguments.unchecked)

    # CHANGED LOGIC
    # The new nets without a base match that lead to the differing sinks are the changed logic.
    def new_unmatched(net):
        return net in new.driver and new.driver[net][0] in new.gates and not patch.by_signature.get(new_values[net])

    def base_unmatched(net):
        return net in base.driver and base.driver[net][0] in base.gates and base_values[net] not in new_signatures

    changed_logic = set()
    for key in changed:
        changed_logic |= new.local_cone(new.sinks[key], new_unmatched)
    changed_logic = {net for net in changed_logic if new_unmatched(net)}
    behind_change = {output for instance in new.fanout_gates(changed_logic) for output, _ in new.gates[instance][1]}
    behind_change |= changed_logic
    region = sorted({key for key, net in new.sinks.items() if key in base.sinks and net in behind_change}, key=str)
    old_logic = set()
    for key in set(region) | set(changed):
        old_logic |= base.local_cone(base.sinks[key], base_unmatched)
    old_logic = {net for net in old_logic if base_unmatched(net)
                 and not any(instance == PORT for instance, _ in base.loads[net])}
    report.append(f"changed logic: {len(changed_logic)} new nets without a base match, {len(region)} sinks behind it, "
                  f"{len(old_logic)} base nets without a new match before them")

    # RECTIFICATION POINTS
    # A base net whose function the new netlist no longer has takes the function of a net of the changed
    # logic, where that mends more than twice as many differing sinks as it spoils; the point that gains most
    # wins, and of equals the one that gives most of the changed logic a match. A spoiled sink differs
    # afterwards and is rebuilt. Every other base net of that old function, and not behind it, is replaced
    # too. The base logic behind such a point then serves as it is. The changed logic is copied up to each
    # point at once, and a later point may not change a base net that such a copy reads.
    sinks_of = defaultdict(list)
    for key, net in base.sinks.items():
        if key in new.sinks and not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern)
                                                             for pattern in arguments.unchecked)):
            sinks_of[net].append(key)

    def open_logic():
        return [net for net in changed_logic if net not in patch.resolved and new_unmatched(net)]

    used = set()
    while open_logic():
        candidates = open_logic()
        nearest = []
        for x in old_logic:
            if base_unmatched(x):
                nearest += sorted((bin(base_values[x] ^ new_values[y]).count("1"), x, y) for y in candidates)[:3]
        best = None
        for distance, x, y in sorted(nearest)[:1200]:
            behind = {output for instance in base.fanout_gates([x]) for output, _ in base.gates[instance][1]}
            clones = [net for net in patch.by_signature[base_values[x]] if net not in behind
                      and base.driver[net][0] in base.gates and not any(instance == PORT for instance, _ in base.loads[net])]
            forced_values = base.resimulate(base_values, {net: new_values[y] for net in clones}, width)
            if used & set(forced_values):
                continue
            fixed = spoiled = 0
            for key in {key for net in forced_values for key in sinks_of.get(net, [])}:
                before = base_values[base.sinks[key]] == new_values[new.sinks[key]]
                after = forced_values[base.sinks[key]] == new_values[new.sinks[key]]
                fixed += after and not before
                spoiled += before and not after
            signatures_after = {value for net, value in forced_values.items() if net not in clones}
            gained = sum(1 for net in candidates if new_values[net] in signatures_after)
            score = (fixed - spoiled, gained, -distance)
            if fixed > 2 * spoiled and (best is None or score > best[0]):
                best = (score, clones, y, forced_values, fixed, gained)
        if best is None:
            break
        _, clones, y, forced_values, fixed, gained = best
        for net, value in forced_values.items():
            base_values[net] = value
        patch.forbidden |= set(forced_values)
        patch.index_signatures()
        copies = len(patch.cells)
        target = patch.resolve(y)
        used |= {net for _, _, net in patch.connections if not net.startswith(arguments.prefix)}
        for x in clones:
            for instance, pin in base.loads[x]:
                patch.reconnect.append((instance, pin, x, target))
        report.append(f"rectification point: base nets {' '.join(clones)} take new net {y} ({len(patch.cells) - copies} "
                      f"gates copied), which mends {fixed} sinks and matches {gained} nets of the changed logic")
    changed = differing_sinks(base, new, base_values, new_values, arguments.unchecked)

    # REBUILT SINKS
    # The sinks that still differ, and those whose difference the patterns were too few to show, get the new
    # netlist's logic. For them the nets behind the changed logic that still have no match, and all behind
    # those, are copied from the new netlist.
    roots = set(open_logic())
    patch.suspect = roots | {output for instance in new.fanout_gates(roots) for output, _ in new.gates[instance][1]}
    patch.suspect -= set(patch.resolved)
    rebuilt = sorted(set(changed) | forced, key=str)
    report.append(f"sinks rebuilt: {len(rebuilt)}, of them {len(forced)} that the solver could not judge")
    report += ["  rebuilt " + " ".join(key[1:]) for key in rebuilt]
    for key in rebuilt:
        if key[0] == "port":
            raise SystemExit(f"eco_patch: output port {key[1]} changed; the edit handles register and macro inputs only")
        _, instance, pin = key
        if pin in CLOCK_PINS:
            raise SystemExit(f"eco_patch: the clock of {instance} changed, which the ECO must not do")
        target = patch.resolve(new.sinks[key], locations.get(instance))
        net = base.sinks[key]
        if target == net:
            continue
        # The reconnection moves up through buffers with one load, so that hold buffers in front of a sink stay.
        point = (instance, pin)
        while True:
            driver = base.driver.get(net)
            if driver is None or driver[0] not in base.gates or not base.is_buffer(driver[0]) or len(base.loads[net]) != 1:
                break
            buffer = driver[0]
            point = (buffer, [name for name in base.netlist.cells[buffer][1] if name != driver[1]][0])
            net = base.gates[buffer][0][0]
        patch.reconnect.append((point[0], point[1], net, target))

    # PATCHED BASE AND DEAD GATES
    # The edits are applied to the base netlist here. Gates left without a load, base and copied ones, are
    # removed, back through their inputs.
    patched = Netlist()
    patched.name = base.netlist.name
    patched.ports = base.netlist.ports
    patched.ranges = base.netlist.ranges
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in base.netlist.cells.items()}
    for name, master in patch.cells:
        patched.cells[name] = (master, {})
    for name, pin, net in patch.connections:
        patched.cells[name][1][pin] = net
    for instance, pin, _, target in patch.reconnect:
        patched.cells[instance][1][pin] = target
    check = Design(patched, library)
    load_count = {net: len(loads) for net, loads in check.loads.items()}
    work = [old_net for _, _, old_net, _ in patch.reconnect] + patch.nets
    removed = set()
    while work:
        net = work.pop()
        driver = check.driver.get(net)
        if load_count.get(net, 0) > 0 or net in patched.ports or driver is None or driver[0] not in check.gates:
            continue
        instance = driver[0]
        inputs, outputs = check.gates[instance]
        if instance in removed or any(load_count.get(output, 0) > 0 for output, _ in outputs):
            continue
        removed.add(instance)
        for input_net in inputs:
            load_count[input_net] -= 1
            work.append(input_net)
    added = {name for name, _ in patch.cells}
    patch.cells = [(name, master) for name, master in patch.cells if name not in removed]
    patch.connections = [(name, pin, net) for name, pin, net in patch.connections if name not in removed]
    patch.reconnect = [entry for entry in patch.reconnect if entry[0] not in removed]
    patch.nets = [net for net in patch.nets if load_count.get(net, 0) > 0]
    for name in removed:
        del patched.cells[name]
    patch.removed = sorted(removed - added)
    return patch, Design(patched, library)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--locations", help="instance, x and y in microns, one a line, of the base database")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--unchecked", nargs="*", default=[], help="output ports that the layout rewires (scan)")
    parser.add_argument("--solver", required=True, help="SAT solver on DIMACS files that prints sat or unsat")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--rebuild", help="registers, macros or output ports whose inputs are rebuilt, one a line, "
                        "as an equivalence check found them")
    parser.add_argument("--previous", help="patched base netlist of the previous round, if there was one")
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--netlists", help="folder for the patched base and the new netlist, for an equivalence check")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.liberty)
    base = Design(read_verilog(arguments.base), library)
    new = Design(read_verilog(arguments.new), library)
    width = arguments.patterns
    locations = {}
    if arguments.locations:
        with open(arguments.locations) as handle:
            for line in handle:
                name, x, y = line.rsplit(None, 2)
                locations[name] = (float(x), float(y))
    report = [f"patterns: {width}, seed {arguments.seed}, {len(base.gates)} base gates, {len(new.gates)} new gates"]

    forced = set()
    if arguments.rebuild:
        with open(arguments.rebuild) as handle:
            names = {line.strip() for line in handle if line.strip()}
        forced = {key for key in new.sinks if key in base.sinks and key[-1] not in CLOCK_PINS
                  and (key[1] in names or " ".join(key[1:]) in names)}
        unknown = names - {key[1] for key in forced} - {" ".join(key[1:]) for key in forced}
        if unknown:
            raise SystemExit(f"eco_patch: no sink of {', '.join(sorted(unknown))} to rebuild")

    # COUNTEREXAMPLES
    # For each sink that an equivalence check found to differ, the solver gives source values under which it
    # differs. Each set joins the patterns eight times, with the other sources random, so that the difference
    # shows in the signatures. A sink for which the solver gives no answer is rebuilt.
    miter = Miter(arguments.solver, arguments.work)
    examples = []
    unanswered = set()
    for key in sorted(forced, key=str):
        values = miter.difference(new, new.sinks[key], base, base.sinks[key])
        if values is None:
            unanswered.add(key)
        elif values:
            examples.append(values)

    # A difference that the previous round's patch left is often one that the base's own counterexample does
    # not show, since that patch mended it. The previous patched netlist gives the counterexample that is
    # still open; without an answer the sink is rebuilt.
    if arguments.previous and forced and os.path.exists(arguments.previous):
        previous = Design(read_verilog(arguments.previous), library)
        for key in sorted(forced, key=str):
            if key not in previous.sinks:
                continue
            values = miter.difference(new, new.sinks[key], previous, previous.sinks[key])
            if values is None:
                unanswered.add(key)
            elif values:
                examples.append(values)
    generator = random.Random(arguments.seed)
    extra = 8 * len(examples)
    base_seeds, new_seeds = random_seeds(base, new, width, arguments.seed)
    for key, net in base.sources.items():
        bits = 0
        for index in range(extra):
            values = examples[index // 8]
            bit = values[key] if key in values else generator.getrandbits(1)
            bits |= bit << index
        base_seeds[net] |= bits << width
        if key in new.sources:
            new_seeds[new.sources[key]] |= bits << width
    width += extra
    arguments.patterns = width
    report.append(f"sinks that an equivalence check found: {len(forced)}, with {len(examples)} counterexamples, "
                  f"{len(unanswered)} without an answer")

    # SIGNATURES
    signatures = (base.simulate(base_seeds, width), new.simulate(new_seeds, width))
    changed = differing_sinks(base, new, signatures[0], signatures[1], arguments.unchecked)
    report.append(f"sinks compared: {len(new.sinks)}, differing: {len(changed)}")
    report += ["  differs " + " ".join(key[1:]) for key in changed]

    patch, check = build_patch(base, new, library, signatures, arguments, locations, unanswered, miter, report)
    report.append(f"matches proved: {miter.proofs}, refuted: {miter.refutations}, without an answer: {miter.unknown}")

    # CHECK OF THE PATCHED BASE
    # Simulated on fresh patterns, every sink of the patched base must have the function of the new netlist.
    check_seeds, fresh_seeds = random_seeds(check, new, width, arguments.seed + 1)
    mismatches = differing_sinks(check, new, check.simulate(check_seeds, width), new.simulate(fresh_seeds, width),
                                 arguments.unchecked)
    report.append(f"check of the patched base on seed {arguments.seed + 1}: {len(mismatches)} sinks differ")
    report += ["  still differs " + " ".join(key[1:]) for key in mismatches[:20]]
    if arguments.netlists:
        for name, netlist in (("patched.v", check.netlist), ("new.v", new.netlist)):
            with open(f"{arguments.netlists}/{name}", "w") as handle:
                write_verilog(handle, netlist, arguments.unchecked)

    # EDITS
    report.append(f"cells added: {len(patch.cells)}, cells removed: {len(patch.removed)}, "
                  f"pins reconnected: {len(patch.reconnect)}")
    by_master = defaultdict(int)
    for _, master in patch.cells:
        by_master[master] += 1
    report += [f"  added {count} {master}" for master, count in sorted(by_master.items())]
    report += [f"  reconnect {instance}/{pin} from {old_net} to {target}" for instance, pin, old_net, target in patch.reconnect]
    report += [f"  remove {instance} ({base.netlist.cells[instance][0]})" for instance in patch.removed]
    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {arguments.base} and {arguments.new}; do not edit.\n")
        for net in patch.nets:
            handle.write(f"eco_add_net {{{net}}}\n")
        for name, master in patch.cells:
            handle.write(f"eco_add_cell {{{name}}} {master}\n")
        for name, pin, net in patch.connections:
            handle.write(f"eco_connect {{{name}}} {{{pin}}} {{{net}}}\n")
        for instance, pin, _, target in patch.reconnect:
            handle.write(f"eco_connect {{{instance}}} {{{pin}}} {{{target}}}\n")
        for instance in patch.removed:
            handle.write(f"eco_remove_cell {{{instance}}}\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    if mismatches:
        sys.exit(f"eco_patch: {len(mismatches)} sinks of the patched base differ from the new netlist")


if __name__ == "__main__":
    main()
