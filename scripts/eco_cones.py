#!/usr/bin/env python3
"""Compare two gate-level netlists register by register, with the fan-in cone of each new or changed register."""
import argparse
import bisect
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time


class NetlistError(Exception):
    pass


class GatedClock(NetlistError):
    pass


class CheckError(Exception):
    pass


def fail(message):
    print(f"eco_cones: ERROR, {message}")
    sys.exit(2)


# liberty groups

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    text = open(path).read()
    tokens = []
    for token in LIBERTY_TOKEN.findall(text):
        if token[0].isspace():
            if "\n" in token:
                tokens.append("\n")
        elif not token.startswith("/*") and token != "\\\n":
            tokens.append(token)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise NetlistError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end
        elif following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [unquote(item) for item in tokens[position + 2:end] if item not in (",", "\n")]
            while end + 1 < count and tokens[end + 1] == "\n":
                end += 1
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 1
        else:
            raise NetlistError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise NetlistError(f"{path}: unbalanced braces")
    return root


# boolean expressions of liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced parentheses in {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise NetlistError(f"cannot parse function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if index[0] != len(tokens):
        raise NetlistError(f"cannot parse function {text!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] == "xor":
        variables(tree[1], found)
        variables(tree[2], found)
    elif tree[0] in ("and", "or"):
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate_bits(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_bits(tree[1], values)
    if kind == "xor":
        return evaluate_bits(tree[1], values) ^ evaluate_bits(tree[2], values)
    if kind == "and":
        return int(all(evaluate_bits(term, values) for term in tree[1]))
    return int(any(evaluate_bits(term, values) for term in tree[1]))


class Cell:
    __slots__ = ("name", "inputs", "outputs", "inouts", "functions", "flop", "clock_gate", "state", "three_state",
                 "clock_pins", "buses")

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = []
        self.inouts = set()
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.state = False
        self.three_state = False
        self.clock_pins = set()
        self.buses = {}


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        libraries = library.groups("library")
        if not libraries:
            raise NetlistError(f"{path}: no library group")
        for lib in libraries:
            bus_types = {}
            for group in lib.groups("type"):
                low, high = int(group.value("bit_from", "0")), int(group.value("bit_to", "0"))
                bus_types[group.args[0]] = (low, high)
            for group in lib.groups("cell"):
                cells[group.args[0]] = describe_cell(group, bus_types)
    return cells


def describe_cell(group, bus_types):
    cell = Cell(group.args[0])
    pins = [(pin, pin.args[0], None) for pin in group.groups("pin")]
    for bus in group.groups("bus"):
        bus_type = bus.value("bus_type")
        if bus_type not in bus_types:
            raise NetlistError(f"cell {cell.name}: bus {bus.args[0]} has no type")
        first, last = bus_types[bus_type]
        cell.buses[bus.args[0]] = (first, last)
        for bit in range(min(first, last), max(first, last) + 1):
            pins.append((bus, f"{bus.args[0]}[{bit}]", bus))
    for pin, name, _ in pins:
        direction = pin.value("direction")
        if direction == "input":
            cell.inputs.add(name)
            if pin.value("clock") == "true" or pin.value("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(name)
        elif direction in ("output", "inout"):
            if direction == "output":
                cell.outputs.append(name)
            else:
                cell.inouts.add(name)
            function = pin.value("function")
            if function is not None:
                cell.functions[name] = parse_function(function)
            if pin.value("three_state") is not None:
                cell.three_state = True
        elif direction == "internal":
            continue
        else:
            raise NetlistError(f"cell {cell.name}: pin {name} has no direction")
    flops = group.groups("ff")
    if flops:
        flop = flops[0]
        cell.flop = {"state": flop.args[0], "inverse": flop.args[1] if len(flop.args) > 1 else None}
        for key in ("next_state", "clocked_on", "clear", "preset"):
            if flop.value(key) is not None:
                cell.flop[key] = parse_function(flop.value(key))
    gating = group.value("clock_gating_integrated_cell")
    if gating:
        roles = {"clock": None, "enable": [], "output": None}
        for pin, name, _ in pins:
            if pin.value("clock_gate_clock_pin") == "true":
                roles["clock"] = name
            elif pin.value("clock_gate_enable_pin") == "true" or pin.value("clock_gate_test_pin") == "true":
                roles["enable"].append(name)
            elif pin.value("clock_gate_out_pin") == "true":
                roles["output"] = name
        if not gating.startswith("latch_posedge") or not roles["clock"] or not roles["output"] or not roles["enable"]:
            raise NetlistError(f"cell {cell.name}: clock gate of kind {gating} is not understood")
        cell.clock_gate = roles
    cell.state = bool(group.groups("latch") or group.groups("statetable") or group.groups("ff_bank")) and not gating
    return cell


# and-inverter graph shared by both netlists, so equal literals mean equal functions

class Graph:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.leaf_names = {}
        self.leaves = {}
        self.table = {}

    def leaf(self, name):
        if name not in self.leaves:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.leaf_names[node] = name
            self.leaves[name] = 2 * node
        return self.leaves[name]

    def conjoin(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0:
            return 0
        if first == 1:
            return second
        if first == second:
            return first
        if first == second ^ 1:
            return 0
        key = (first, second)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(first)
            self.right.append(second)
            self.table[key] = node
        return 2 * node

    def disjoin(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def differ(self, first, second):
        if first > second:
            first, second = second, first
        return self.disjoin(self.conjoin(first, second ^ 1), self.conjoin(first ^ 1, second))

    def build(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], inputs) ^ 1
        if kind == "xor":
            return self.differ(self.build(tree[1], inputs), self.build(tree[2], inputs))
        result = 1 if kind == "and" else 0
        for term in tree[1]:
            literal = self.build(term, inputs)
            result = self.conjoin(result, literal) if kind == "and" else self.disjoin(result, literal)
        return result

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.left[node] > 0:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sorted(seen)

    def support(self, literals):
        return sorted(self.leaf_names[node] for node in self.cone(literals) if node in self.leaf_names)


def literal_value(values, literal, mask):
    value = values[literal >> 1]
    return value ^ mask if literal & 1 else value


# verilog netlists

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


CONSTANT_NETS = {"'0": 0, "'1": 1}


def constant_bits(text, where):
    if "'" not in text:
        value, width = int(text), 32
        return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]
    size, literal = text.split("'")
    base, digits = literal[0].lower(), literal[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"{where}: constant {text} holds x or z")
    value = int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base])
    width = int(size) if size else 32
    return [f"'{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.text = open(path).read()
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"{self.where(match.start())}: unexpected character {match.group()!r}")
            token = match.group()
            self.tokens.append((kind, token[1:] if kind == "escaped" else token, match.start()))
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.connections = {}
        self.driver = {}
        self.parse()

    def where(self, offset):
        return f"{self.path}:{bisect.bisect_right(self.line_starts, offset)}"

    def parse(self):
        tokens = self.tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, token, offset = tokens[self.position]
            if kind == "name" and token == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.where(offset)}: a second module, hierarchical netlists are not read")
                self.position += 2
                if self.peek() == "(":
                    self.skip_to(")")
                    self.position += 1
                self.expect(";")
            elif kind == "name" and token == "endmodule":
                self.position += 1
            elif kind == "name" and token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif kind == "name" and token == "assign":
                self.assignment()
            elif kind in ("name", "escaped") and modules == 1:
                self.instance()
            else:
                raise NetlistError(f"{self.where(offset)}: statement not understood, starting {token!r}")
        if modules != 1:
            raise NetlistError(f"{self.path}: no module")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def offset(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][2]

    def expect(self, token):
        if self.peek() != token:
            raise NetlistError(f"{self.where(self.offset())}: expected {token!r}, found {self.peek()!r}")
        self.position += 1

    def skip_to(self, token):
        while self.position < len(self.tokens) and self.tokens[self.position][1] != token:
            self.position += 1

    def identifier(self):
        kind, token, offset = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.where(offset)}: expected a name, found {token!r}")
        self.position += 1
        return token

    def integer(self):
        kind, token, offset = self.tokens[self.position]
        if kind != "number" or "'" in token:
            raise NetlistError(f"{self.where(offset)}: expected an index, found {token!r}")
        self.position += 1
        return int(token)

    def declaration(self, keyword):
        self.position += 1
        span = None
        if self.peek() == "[":
            self.position += 1
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span:
                self.widths[name] = span
            if keyword != "wire":
                bits = self.expand(name)
                for bit in bits:
                    self.ports[bit] = keyword
            if self.peek() == ",":
                self.position += 1
                continue
            self.expect(";")
            return

    def expand(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, token, offset = self.tokens[self.position]
        if token == "{":
            self.position += 1
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.position += 1
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            self.position += 1
            return constant_bits(token, self.where(offset))
        name = self.identifier()
        if self.peek() == "[":
            self.position += 1
            high = self.integer()
            if self.peek() == ":":
                self.position += 1
                low = self.integer()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.expand(name)

    def drive(self, net, source, offset):
        if net in CONSTANT_NETS:
            raise NetlistError(f"{self.where(offset)}: a constant is driven")
        if net in self.driver:
            raise NetlistError(f"{self.where(offset)}: net {net} has a second driver")
        self.driver[net] = source

    def assignment(self):
        start = self.offset()
        self.position += 1
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.where(start)}: assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.drive(left, ("alias", right), start)

    def instance(self):
        start = self.offset()
        cell_name = self.identifier()
        if self.peek() == "#":
            raise NetlistError(f"{self.where(start)}: parameters on an instance are not read")
        name = self.identifier()
        cell = self.cells.get(cell_name)
        if cell is None:
            raise NetlistError(f"{self.where(start)}: cell {cell_name} of {name} is in no Liberty file")
        if name in self.instances:
            raise NetlistError(f"{self.where(start)}: instance {name} appears twice")
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if pin in cell.buses:
                first, last = cell.buses[pin]
                indices = list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1))
                indices.sort(reverse=True)
                if bits and len(bits) != len(indices):
                    raise NetlistError(f"{self.where(start)}: {name} pin {pin} takes {len(indices)} bits, not {len(bits)}")
                for index, bit in zip(indices, bits):
                    pins[f"{pin}[{index}]"] = bit
            elif pin in cell.inputs or pin in cell.outputs or pin in cell.inouts:
                if len(bits) > 1:
                    raise NetlistError(f"{self.where(start)}: {name} pin {pin} takes one bit, not {len(bits)}")
                if bits:
                    pins[pin] = bits[0]
            else:
                raise NetlistError(f"{self.where(start)}: cell {cell_name} has no pin {pin} ({name})")
            if self.peek() == ",":
                self.position += 1
        self.expect(")")
        self.expect(";")
        self.instances[name] = cell
        self.connections[name] = pins
        for pin, net in pins.items():
            if pin in cell.outputs:
                self.drive(net, ("cell", name, pin), start)

    def finish(self):
        for net, direction in self.ports.items():
            if direction == "input":
                self.drive(net, ("port", net), 0)


# functions of every register and other endpoint, as literals of the shared graph

class Evaluator:
    def __init__(self, netlist, graph, held):
        self.netlist = netlist
        self.graph = graph
        self.held = held
        self.literals = {}
        self.leaf_kinds = {}

    def leaf(self, name, kind):
        if self.leaf_kinds.setdefault(name, kind) != kind:
            raise NetlistError(f"{self.netlist.path}: leaf {name} is both a {self.leaf_kinds[name]} and a {kind}")
        return self.graph.leaf(name)

    def source(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            if net in CONSTANT_NETS:
                return ("const", CONSTANT_NETS[net])
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        return source

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.literals:
                continue
            if expanded:
                self.literals[current] = self.compute(current)
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise NetlistError(f"{self.netlist.path}: combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((item, False) for item in self.inputs_needed(current) if item not in self.literals)
        return self.literals[net]

    def inputs_needed(self, net):
        source = self.source(net)
        if source[0] == "alias":
            return [source[1]]
        if source[0] != "cell":
            return []
        instance, pin = source[1], source[2]
        cell = self.netlist.instances[instance]
        if cell.flop or cell.clock_gate or pin not in cell.functions or cell.state or cell.three_state:
            return []
        pins = self.netlist.connections[instance]
        needed = []
        for name in sorted(variables(cell.functions[pin])):
            if name not in pins:
                raise NetlistError(f"{self.netlist.path}: input {name} of {instance} is not connected")
            needed.append(pins[name])
        return needed

    def compute(self, net):
        source = self.source(net)
        if source[0] == "const":
            return source[1]
        if source[0] == "alias":
            return self.literals[source[1]]
        if source[0] == "port":
            if net in self.held:
                return self.held[net]
            return self.leaf(net, "port")
        instance, pin = source[1], source[2]
        cell = self.netlist.instances[instance]
        if cell.clock_gate:
            raise GatedClock(f"{self.netlist.path}: gated clock of {instance} reaches a data input")
        if cell.flop:
            function = cell.functions.get(pin)
            state = self.leaf(register_name(instance), "register")
            if function == ("var", cell.flop["state"]):
                return state
            if function == ("var", cell.flop["inverse"]):
                return state ^ 1
            raise NetlistError(f"{self.netlist.path}: output {pin} of register {instance} is not understood")
        if cell.three_state:
            raise NetlistError(f"{self.netlist.path}: three-state cell {instance} cannot be evaluated")
        if cell.state:
            raise NetlistError(f"{self.netlist.path}: latch {instance} ({cell.name}) cannot be evaluated")
        if pin not in cell.functions:
            return self.leaf(f"{instance}/{pin}", "macro output")
        pins = self.netlist.connections[instance]
        tree = cell.functions[pin]
        return self.graph.build(tree, {name: self.literals[pins[name]] for name in variables(tree)})

    def clock(self, net, owner):
        """Root, inversion and load condition of a clock net, through buffers, inverters and clock gates."""
        inverted = 0
        enable = 1
        path = []
        for _ in range(10000):
            source = self.source(net)
            if source[0] == "alias":
                net = source[1]
                continue
            if source[0] == "const":
                return f"constant {source[1] ^ inverted}", 0, enable, path
            if source[0] == "port":
                if net in self.held:
                    return f"constant {self.held[net] ^ inverted}", 0, enable, path
                return net, inverted, enable, path
            instance, pin = source[1], source[2]
            cell = self.netlist.instances[instance]
            pins = self.netlist.connections[instance]
            if cell.clock_gate:
                path.append(instance)
                gate = 0
                for name in cell.clock_gate["enable"]:
                    if name not in pins:
                        raise NetlistError(f"{self.netlist.path}: enable {name} of clock gate {instance} is open")
                    gate = self.graph.disjoin(gate, self.literal(pins[name]))
                enable = self.graph.conjoin(enable, gate)
                net = pins[cell.clock_gate["clock"]]
                continue
            if cell.flop or pin not in cell.functions or cell.state:
                self.literal(net)
                root = register_name(instance) if cell.flop else f"{instance}/{pin}"
                return root, inverted, enable, path
            tree = cell.functions[pin]
            names = sorted(variables(tree))
            fixed = {}
            free = []
            for name in names:
                if name not in pins:
                    raise NetlistError(f"{self.netlist.path}: input {name} of {instance} is not connected")
                if len(names) == 1:
                    free.append(name)
                    continue
                try:
                    literal = self.literal(pins[name])
                except GatedClock:
                    free.append(name)
                    continue
                if literal in (0, 1):
                    fixed[name] = literal
                else:
                    free.append(name)
            if not free:
                return f"constant {evaluate_bits(tree, fixed) ^ inverted}", 0, enable, path + [instance]
            if len(free) != 1:
                raise NetlistError(f"{self.netlist.path}: clock of {owner} passes through {instance} ({cell.name}),"
                                   " which is not a buffer, inverter or clock gate")
            low = evaluate_bits(tree, {**fixed, free[0]: 0})
            high = evaluate_bits(tree, {**fixed, free[0]: 1})
            if (low, high) == (1, 0):
                inverted ^= 1
            elif (low, high) != (0, 1):
                raise NetlistError(f"{self.netlist.path}: clock of {owner} is held by {instance} ({cell.name})")
            path.append(instance)
            net = pins[free[0]]
        raise NetlistError(f"{self.netlist.path}: clock of {owner} does not reach a root")

    def endpoints(self):
        """Functions of each register, output port and macro input, by name."""
        found = {}
        graph = self.graph
        for instance, cell in self.netlist.instances.items():
            pins = self.netlist.connections[instance]
            if cell.flop:
                name = register_name(instance)
                if name in found:
                    raise NetlistError(f"{self.netlist.path}: two registers are named {name}")
                flop = cell.flop

                def pin_literal(pin):
                    if pin not in pins:
                        raise NetlistError(f"{self.netlist.path}: input {pin} of {instance} is not connected")
                    return self.literal(pins[pin])

                clock_tree = flop["clocked_on"]
                clock_pins = sorted(variables(clock_tree))
                if len(clock_pins) != 1:
                    raise NetlistError(f"{self.netlist.path}: clock of {cell.name} is not one pin")
                root, inverted, enable, path = self.clock(pins.get(clock_pins[0], ""), instance)
                if clock_tree[0] == "not":
                    inverted ^= 1
                functions = {"data": graph.build(flop["next_state"],
                                                 {pin: pin_literal(pin) for pin in variables(flop["next_state"])}),
                             "enable": enable}
                for key in ("clear", "preset"):
                    tree = flop.get(key, ("const", 0))
                    functions[key] = graph.build(tree, {pin: pin_literal(pin) for pin in variables(tree)})
                found[name] = {"kind": "register", "clock": f"{'!' if inverted else ''}{root}", "functions": functions, "gates": path,
                               "pins": [], "trees": [(flop[key], pins) for key in ("next_state", "clear", "preset")
                                                     if key in flop]}
            elif not cell.functions and not cell.clock_gate and not cell.state and cell.outputs:
                for pin in sorted(cell.inputs):
                    if pin not in pins:
                        continue
                    name = f"{instance}/{pin}"
                    if pin in cell.clock_pins:
                        root, inverted, enable, path = self.clock(pins[pin], name)
                        found[name] = {"kind": "macro pin", "clock": f"{'!' if inverted else ''}{root}", "functions": {"enable": enable},
                                       "gates": path, "pins": []}
                    else:
                        found[name] = {"kind": "macro pin", "clock": "",
                                       "functions": {"data": self.literal(pins[pin])}, "gates": [],
                                       "pins": [pins[pin]]}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[port] = {"kind": "port", "clock": "",
                               "functions": {"data": self.literal(port)}, "gates": [], "pins": [port]}
        return found

    def relevant(self, tree, pins):
        """Inputs that a cell function still depends on once its constant inputs are set."""
        fixed = {}
        free = []
        for name in sorted(variables(tree)):
            literal = self.literals.get(pins.get(name))
            if literal in (0, 1):
                fixed[name] = literal
            else:
                free.append(name)
        if len(free) > 8:
            return free
        needed = []
        for name in free:
            others = [other for other in free if other != name]
            for bits in range(1 << len(others)):
                values = {**fixed, **{other: (bits >> index) & 1 for index, other in enumerate(others)}}
                values[name] = 0
                low = evaluate_bits(tree, values)
                values[name] = 1
                if evaluate_bits(tree, values) != low:
                    needed.append(name)
                    break
        return needed

    def cone_cells(self, endpoint):
        """Cells in the fan-in cone of an endpoint, up to registers, macros, ports and constants."""
        seen = set(endpoint["gates"])
        stack = list(endpoint["pins"])
        for tree, pins in endpoint.get("trees", []):
            stack.extend(pins[name] for name in self.relevant(tree, pins) if name in pins)
        for gate in endpoint["gates"]:
            cell = self.netlist.instances[gate]
            if cell.clock_gate:
                stack.extend(self.netlist.connections[gate][name] for name in cell.clock_gate["enable"]
                             if name in self.netlist.connections[gate])
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            source = self.netlist.driver.get(net)
            if source is None or source[0] in ("port", "const"):
                continue
            if source[0] == "alias":
                stack.append(source[1])
                continue
            instance = source[1]
            cell = self.netlist.instances[instance]
            if cell.flop or cell.state or cell.clock_gate or source[2] not in cell.functions:
                continue
            if self.literals.get(net) in (0, 1):
                continue
            seen.add(instance)
            pins = self.netlist.connections[instance]
            tree = cell.functions[source[2]]
            stack.extend(pins[name] for name in self.relevant(tree, pins) if name in pins)
        return len(seen)


# equivalence of each pair of functions

class Prover:
    def __init__(self, graph, patterns, seed, exhaustive_limit, solver_timeout):
        self.graph = graph
        self.patterns = patterns
        self.seed = seed
        self.exhaustive_limit = exhaustive_limit
        self.solver_timeout = solver_timeout
        self.solvers = []

    def decide(self, miters):
        """Each miter literal gets one of: structure, counterexample, exhaustive, solver, random."""
        verdicts = {}
        open_miters = []
        for key, miter in miters.items():
            if miter == 0:
                verdicts[key] = ("same", "structure")
            elif miter == 1:
                verdicts[key] = ("differs", "counterexample")
            else:
                open_miters.append(key)
        if open_miters:
            self.random_patterns(miters, open_miters, verdicts)
        remaining = [key for key in open_miters if key not in verdicts]
        solver_queue = []
        for key in remaining:
            support = self.graph.support([miters[key]])
            if len(support) <= self.exhaustive_limit:
                verdicts[key] = self.exhaustive(miters[key], support)
            else:
                solver_queue.append(key)
        if solver_queue:
            self.solve(miters, solver_queue, verdicts)
        return verdicts

    def random_patterns(self, miters, keys, verdicts):
        graph = self.graph
        nodes = graph.cone([miters[key] for key in keys])
        width = 4096
        mask = (1 << width) - 1
        generator = random.Random(self.seed)
        rounds = max(1, -(-self.patterns // width))
        undecided = list(keys)
        for _ in range(rounds):
            values = {0: 0}
            for node in nodes:
                if node in graph.leaf_names:
                    values[node] = generator.getrandbits(width)
            values = self.run(nodes, values, mask)
            still = []
            for key in undecided:
                if literal_value(values, miters[key], mask):
                    verdicts[key] = ("differs", "counterexample")
                else:
                    still.append(key)
            undecided = still
            if not undecided:
                break

    def run(self, nodes, values, mask):
        left, right = self.graph.left, self.graph.right
        for node in nodes:
            first = left[node]
            if first <= 0:
                continue
            second = right[node]
            a = values[first >> 1]
            if first & 1:
                a ^= mask
            b = values[second >> 1]
            if second & 1:
                b ^= mask
            values[node] = a & b
        return values

    def exhaustive(self, miter, support):
        graph = self.graph
        nodes = graph.cone([miter])
        count = len(support)
        width = 1 << count
        mask = (1 << width) - 1
        values = {0: 0}
        order = {name: index for index, name in enumerate(support)}
        for node in nodes:
            if node in graph.leaf_names:
                index = order[graph.leaf_names[node]]
                block = 1 << index
                word = ((1 << block) - 1) << block
                length = 2 * block
                while length < width:
                    word |= word << length
                    length *= 2
                values[node] = word & mask
        values = self.run(nodes, values, mask)
        if literal_value(values, miter, mask):
            return ("differs", "counterexample")
        return ("same", "exhaustive")

    def solve(self, miters, keys, verdicts):
        sweeper = shutil.which("yosys-abc")
        if sweeper:
            self.solvers.append("SAT sweeping in yosys-abc (fraig)")
            keys = self.sweep(sweeper, miters, keys, verdicts)
        solver = shutil.which("z3")
        if solver is None or not keys:
            for key in keys:
                verdicts[key] = ("same", "random")
            return
        self.solvers.append(f"z3 on {len(keys)} functions, {self.solver_timeout:g} s each")
        graph = self.graph
        nodes = graph.cone([miters[key] for key in keys])
        lines = []
        for node in nodes:
            if node == 0:
                continue
            if node in graph.leaf_names:
                lines.append(f"(declare-const n{node} Bool)")
            else:
                lines.append(f"(define-fun n{node} () Bool (and {self.term(graph.left[node])} "
                             f"{self.term(graph.right[node])}))")
        lines.append(f"(set-option :timeout {int(self.solver_timeout * 1000)})")
        for key in keys:
            lines.append(f"(push 1) (assert {self.term(miters[key])}) (check-sat) (pop 1)")
        try:
            result = subprocess.run([solver, "-smt2", "-in"], input="\n".join(lines) + "\n", capture_output=True,
                                    text=True, timeout=self.solver_timeout * len(keys) + 60)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{solver} did not finish")
        answers = result.stdout.split()
        if len(answers) != len(keys) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise CheckError(f"{solver} failed: " + (result.stdout + result.stderr).strip()[-300:])
        for key, answer in zip(keys, answers):
            if answer == "unsat":
                verdicts[key] = ("same", "solver")
            elif answer == "sat":
                verdicts[key] = ("differs", "solver")
            else:
                verdicts[key] = ("same", "random")

    def sweep(self, sweeper, miters, keys, verdicts):
        """SAT sweeping of all miters at once, which merges the internal points that the two syntheses share."""
        graph = self.graph
        nodes = [node for node in graph.cone([miters[key] for key in keys]) if node]
        index = {0: 0}
        inputs = [node for node in nodes if node in graph.leaf_names]
        gates = [node for node in nodes if node not in graph.leaf_names]
        for node in inputs + gates:
            index[node] = len(index)

        def literal(value):
            return 2 * index[value >> 1] + (value & 1)

        def number(value):
            encoded = bytearray()
            while value >= 0x80:
                encoded.append((value & 0x7F) | 0x80)
                value >>= 7
            encoded.append(value)
            return encoded

        data = bytearray(f"aig {len(index) - 1} {len(inputs)} 0 {len(keys)} {len(gates)}\n".encode())
        for key in keys:
            data += f"{literal(miters[key])}\n".encode()
        for node in gates:
            first, second = literal(graph.left[node]), literal(graph.right[node])
            if first < second:
                first, second = second, first
            data += number(2 * index[node] - first) + number(first - second)
        with tempfile.TemporaryDirectory() as folder:
            miter_path = os.path.join(folder, "miter.aig")
            swept_path = os.path.join(folder, "swept.aig")
            with open(miter_path, "wb") as handle:
                handle.write(bytes(data))
            try:
                result = subprocess.run([sweeper, "-q", f"read_aiger {miter_path}; strash; fraig; "
                                         f"write_aiger {swept_path}"], capture_output=True, text=True, timeout=600)
                swept = open(swept_path, "rb").read()
            except subprocess.TimeoutExpired:
                raise CheckError(f"{sweeper} did not finish")
            except OSError:
                raise CheckError(f"{sweeper} wrote no result: " + (result.stdout + result.stderr).strip()[-300:])
        header = swept.split(b"\n", 1)[0].split()
        if len(header) < 6 or header[0] != b"aig" or int(header[4]) != len(keys):
            raise CheckError(f"{sweeper} wrote an unexpected result: {b' '.join(header).decode()}")
        latches = int(header[3])
        outputs = swept.split(b"\n")[1 + latches:1 + latches + len(keys)]
        remaining = []
        for key, output in zip(keys, outputs):
            if output == b"0":
                verdicts[key] = ("same", "solver")
            elif output == b"1":
                verdicts[key] = ("differs", "solver")
            else:
                remaining.append(key)
        return remaining

    @staticmethod
    def term(literal):
        if literal < 2:
            return "true" if literal else "false"
        name = f"n{literal >> 1}"
        return f"(not {name})" if literal & 1 else name


# report and expected list

FUNCTION_ORDER = ("clock", "enable", "data", "clear", "preset")


def compare(old, new, graph):
    miters = {}
    clock_changes = {}
    for name in sorted(set(old) & set(new)):
        before, after = old[name]["functions"], new[name]["functions"]
        if old[name]["clock"] != new[name]["clock"]:
            clock_changes[name] = True
        for key in set(before) | set(after):
            first, second = before.get(key, 0), after.get(key, 0)
            # the data input only counts where both netlists load the register
            if key == "data" and old[name]["kind"] == "register":
                both = graph.conjoin(before["enable"], after["enable"])
                miters[(name, key)] = graph.conjoin(both, graph.differ(first, second))
            else:
                miters[(name, key)] = graph.differ(first, second)
    return miters, clock_changes


def read_expected(path):
    expected = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("new", "changed", "removed"):
            fail(f"{path}:{number}: expected 'NAME new|changed|removed', found {line!r}")
        if fields[0] in expected:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        expected[fields[0]] = fields[1]
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist before the change")
    parser.add_argument("--new", required=True, help="netlist after the change")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--expect", help="expected list, one 'NAME new|changed|removed' a line")
    parser.add_argument("--report", help="report file; without it the report goes to the standard output")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"], metavar="PORT=VALUE",
                        help="input ports held constant")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns for each function")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive-limit", type=int, default=18,
                        help="cones with at most this many leaves are checked on every pattern")
    parser.add_argument("--solver-timeout", type=float, default=20.0, help="seconds for each solver check")
    args = parser.parse_args()
    started = time.time()

    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: the value must be 0 or 1")
        held[port] = int(value)

    try:
        cells = read_cells(args.liberty)
        graph = Graph()
        sides = {}
        for label, path in (("old", args.old), ("new", args.new)):
            netlist = Netlist(path, cells)
            netlist.finish()
            for port in held:
                if netlist.ports.get(port) != "input":
                    raise NetlistError(f"{path}: held port {port} is not an input")
            evaluator = Evaluator(netlist, graph, held)
            sides[label] = (netlist, evaluator, evaluator.endpoints())
    except NetlistError as error:
        fail(str(error))
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))

    old_netlist, old_evaluator, old = sides["old"]
    new_netlist, new_evaluator, new = sides["new"]
    miters, clock_changes = compare(old, new, graph)
    prover = Prover(graph, args.patterns, args.seed, args.exhaustive_limit, args.solver_timeout)
    try:
        verdicts = prover.decide(miters)
    except CheckError as error:
        fail(str(error))

    # classify every endpoint
    results = {}
    unproven = {}
    for name in sorted(set(old) | set(new), key=natural):
        if name not in old:
            results[name] = ("new", [])
            continue
        if name not in new:
            results[name] = ("removed", [])
            continue
        changed = ["clock"] if name in clock_changes else []
        for key in FUNCTION_ORDER:
            if (name, key) not in verdicts:
                continue
            verdict, how = verdicts[(name, key)]
            if verdict == "differs":
                changed.append(key)
            elif how == "random":
                unproven.setdefault(name, []).append(key)
        if changed:
            results[name] = ("changed", changed)

    lines = [f"old netlist {args.old}: {len(old_netlist.instances)} cells, {count_registers(old)} registers",
             f"new netlist {args.new}: {len(new_netlist.instances)} cells, {count_registers(new)} registers",
             "held inputs: " + (" ".join(f"{port}={value}" for port, value in sorted(held.items())) or "none"),
             "solvers: " + (", ".join(prover.solvers) or "none ran"), ""]
    for group, title in (("register", "registers"), ("other", "ports and macro pins")):
        for kind in ("new", "removed", "changed"):
            names = [name for name, (found, _) in results.items()
                     if found == kind and ((new.get(name) or old.get(name))["kind"] == "register") == (group == "register")]
            lines.append(f"{kind} {title}: {len(names)}")
            for name in names:
                lines.extend(describe(name, kind, results[name][1], old, new, old_evaluator, new_evaluator, graph))
            lines.append("")
    if unproven:
        lines.append(f"same on {args.patterns} random patterns only, not proven: {len(unproven)}")
        for name, keys in sorted(unproven.items(), key=lambda item: natural(item[0])):
            lines.append(f"  {name} ({','.join(keys)})")
        lines.append("")

    same = {how: sum(1 for verdict in verdicts.values() if verdict == ("same", how))
            for how in ("structure", "exhaustive", "solver", "random")}
    differing = sum(1 for verdict in verdicts.values() if verdict[0] == "differs")
    registers = {kind: sum(1 for name, (found, _) in results.items()
                           if found == kind and (new.get(name) or old.get(name))["kind"] == "register")
                 for kind in ("new", "removed", "changed")}
    others = sum(1 for found, _ in results.values() if found != "unchanged") - sum(registers.values())
    summary = (f"eco_cones: {registers['new']} new, {registers['removed']} removed and {registers['changed']} changed "
               f"registers, {others} new, removed or changed ports and macro pins; {differing} of {len(verdicts)} "
               f"functions differ, and of the rest {same['structure']} are the same by structure, "
               f"{same['exhaustive']} by exhaustive check, {same['solver']} by solver and {same['random']} "
               f"on random patterns only; {time.time() - started:.1f} s")
    lines.append(summary)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines[:-1]))
    print(summary)
    if unproven:
        print(f"eco_cones: {len(unproven)} endpoints rest on random patterns only, listed in the report")

    if not args.expect:
        return 0
    expected = read_expected(args.expect)
    problems = []
    for name, (kind, what) in results.items():
        endpoint = (new.get(name) or old.get(name))["kind"]
        if name not in expected:
            problems.append(f"unexpected {kind} {endpoint} {name}" + (f" ({','.join(what)})" if what else ""))
        elif expected[name] != kind:
            problems.append(f"{endpoint} {name} is {kind}, expected {expected[name]}")
    for name, kind in expected.items():
        if name not in results:
            if name in unproven:
                state = "the same on random patterns but not proven"
            elif name in old and name in new:
                state = "unchanged"
            else:
                state = "in neither netlist"
            problems.append(f"missing {kind} {name}, which is {state}")
    for problem in problems:
        print(f"eco_cones: {problem}")
    if problems:
        print(f"eco_cones: FAIL, {len(problems)} {'entry differs' if len(problems) == 1 else 'entries differ'} "
              f"from {args.expect}")
        return 1
    print(f"eco_cones: PASS, exactly the {len(expected)} entries of {args.expect} are new or changed")
    return 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def count_registers(endpoints):
    return sum(1 for endpoint in endpoints.values() if endpoint["kind"] == "register")


def describe(name, kind, what, old, new, old_evaluator, new_evaluator, graph):
    endpoint = (old if kind == "removed" else new)[name]
    evaluator = old_evaluator if kind == "removed" else new_evaluator
    leaves = graph.support(list(endpoint["functions"].values()))
    cells = evaluator.cone_cells(endpoint)
    label = f"  {name}"
    if endpoint["kind"] != "register":
        label += f" ({endpoint['kind']})"
    if what:
        label += f"  {','.join(what)}"
    if endpoint["clock"]:
        label += f"  clock {endpoint['clock']}"
        gates = [gate for gate in endpoint["gates"] if evaluator.netlist.instances[gate].clock_gate]
        if gates:
            label += " gated by " + " ".join(gates)
    if kind != "changed":
        return [f"{label}  cone {cells} cells, {len(leaves)} leaves",
                "    leaves: " + " ".join(sorted(leaves, key=natural))]
    before = old[name]
    old_leaves = graph.support(list(before["functions"].values()))
    lines = [f"{label}  cone {old_evaluator.cone_cells(before)} -> {cells} cells, {len(old_leaves)} -> {len(leaves)} leaves"]
    if before["clock"] != endpoint["clock"]:
        lines.append(f"    old clock {before['clock']}")
    added = sorted(set(leaves) - set(old_leaves), key=natural)
    dropped = sorted(set(old_leaves) - set(leaves), key=natural)
    if added:
        lines.append("    leaves added: " + " ".join(added))
    if dropped:
        lines.append("    leaves dropped: " + " ".join(dropped))
    lines.append("    leaves: " + " ".join(sorted(leaves, key=natural)))
    return lines


if __name__ == "__main__":
    sys.exit(main())
