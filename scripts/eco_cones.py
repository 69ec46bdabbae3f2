#!/usr/bin/env python3

import argparse
import collections
import gzip
import random
import re
import sys

# LIBERTY
# Pin directions, clock pins, bus ranges and functions only
LIBERTY_TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^(){}]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.buses = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def combinational(self):
        outputs = self.outputs()
        return (not self.sequential and not self.clock_gate and len(outputs) > 0
                and all(pin in self.functions for pin in outputs))


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        with open_text(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for line in text.splitlines():
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for match in LIBERTY_TOKEN.finditer(line):
                group, argument, close, attribute, value = match.groups()
                if group:
                    frame = {"group": group, "name": argument.strip().strip('"'), "attributes": {}}
                    stack.append(frame)
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(frame["name"])
                        cells[cell.name] = cell
                    elif group in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank") \
                            and cell is not None:
                        cell.sequential = True
                    continue
                if close:
                    if not stack:
                        sys.exit(f"eco_cones.py: unbalanced braces in {path}")
                    frame = stack.pop()
                    finish_group(frame, stack, cell, types)
                    if frame["group"] == "cell" and len(stack) == 1:
                        cell = None
                    continue
                if stack:
                    stack[-1]["attributes"][attribute] = value.strip().strip('"')
        if stack:
            sys.exit(f"eco_cones.py: {path} ends inside a group")
    return cells


def finish_group(frame, stack, cell, types):
    attributes = frame["attributes"]
    if frame["group"] == "type":
        if "bit_from" in attributes and "bit_to" in attributes:
            types[frame["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        return
    if cell is None:
        return
    if frame["group"] == "cell":
        if "clock_gating_integrated_cell" in attributes:
            cell.clock_gate = True
        return
    if frame["group"] not in ("pin", "bus"):
        return
    parent = stack[-1]["group"] if stack else ""
    direction = attributes.get("direction")
    if direction not in ("input", "output", "inout"):
        return
    if frame["group"] == "bus":
        bus_type = attributes.get("bus_type")
        if bus_type not in types:
            sys.exit(f"eco_cones.py: bus {frame['name']} of {cell.name} has no known type")
        first, last = types[bus_type]
        step = -1 if first > last else 1
        for bit in range(first, last + step, step):
            name = f"{frame['name']}[{bit}]"
            cell.directions.setdefault(name, direction)
        cell.buses[frame["name"]] = (first, last)
        return
    if parent == "bus":
        return
    cell.directions[frame["name"]] = direction
    if attributes.get("clock") == "true":
        cell.clock_pins.add(frame["name"])
    if "function" in attributes:
        cell.functions[frame["name"]] = attributes["function"]


# VERILOG NETLIST
# Names are kept as the database spells them, so an escaped name gets its brackets escaped.
VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


def database_name(escaped):
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.read(path)

    def tokens(self, text):
        for match in VERILOG_TOKEN.finditer(text):
            line_comment, block_comment, escaped, word, constant, number, other = match.groups()
            if line_comment or block_comment:
                continue
            if escaped:
                yield ("name", database_name(escaped[1:]))
            elif word:
                yield ("word", word)
            elif constant:
                yield ("constant", constant)
            elif number:
                yield ("number", int(number))
            elif other and not other.isspace():
                yield ("symbol", other)

    def read(self, path):
        with open(path) as source:
            stream = list(self.tokens(source.read()))
        self.stream = stream
        self.position = 0
        modules = 0
        while self.position < len(stream):
            kind, value = self.take()
            if (kind, value) != ("word", "module"):
                self.fail(f"expected a module, found {value}")
            modules += 1
            if modules > 1:
                self.fail("holds more than one module")
            self.read_module()

    def fail(self, message):
        sys.exit(f"eco_cones.py: {self.path}: {message} (token {self.position})")

    def take(self):
        if self.position >= len(self.stream):
            self.fail("ends early")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", None)

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            self.fail(f"expected '{value}', found '{found}'")

    def read_module(self):
        self.take()
        self.expect("(")
        while self.peek()[1] != ")":
            kind, name = self.take()
            if kind not in ("word", "name"):
                self.fail(f"bad port list entry {name}")
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.read_declaration(value)
            elif value == "assign":
                self.fail("has an assign statement, which the cone walk does not take")
            elif kind in ("word", "name"):
                self.read_instance(value)
            else:
                self.fail(f"unexpected '{value}'")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.take()[1]
        self.expect(":")
        low = self.take()[1]
        self.expect("]")
        return (high, low)

    def read_declaration(self, kind):
        bits = self.read_range()
        while True:
            name = self.take()[1]
            if bits:
                self.vectors[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(";")
            return

    def bits_of(self, name):
        high, low = self.vectors[name]
        step = -1 if high > low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.take()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.read_expression())
                kind, value = self.take()
                if value == "}":
                    return nets
                if value != ",":
                    self.fail(f"bad concatenation near '{value}'")
        if kind == "constant":
            return [("constant", value)]
        if kind not in ("word", "name"):
            self.fail(f"bad connection '{value}'")
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            if self.peek()[1] == ":":
                self.fail(f"part select of {value} is not taken")
            self.expect("]")
            return [f"{value}[{bit}]"]
        if value in self.vectors:
            return self.bits_of(value)
        return [value]

    def read_instance(self, master):
        kind, name = self.take()
        if name == "#":
            self.fail("parameters on an instance are not taken")
        self.expect("(")
        connections = []
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            nets = [] if self.peek()[1] == ")" else self.read_expression()
            self.expect(")")
            connections.append((pin, nets))
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.instances[name] = (master, connections)

    # Drivers and loads by bit
    def connect(self, cells):
        self.port_bits = {}
        for name, direction in self.ports.items():
            for bit in (self.bits_of(name) if name in self.vectors else [name]):
                self.port_bits[bit] = direction
        self.pins = {}
        self.masters = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            elif direction == "output":
                self.loads[bit].append(("port", bit))
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            self.masters[name] = master
            pins = {}
            for pin, nets in connections:
                if len(nets) == 1 and (cell is None or pin in cell.directions):
                    pins[pin] = nets[0]
                    continue
                buses = cell.buses if cell else {}
                if pin not in buses:
                    sys.exit(f"eco_cones.py: {self.path}: {name} ({master}) pin {pin} takes "
                             f"{len(nets)} bits and is no known bus")
                first, last = buses[pin]
                step = -1 if first > last else 1
                bits = list(range(first, last + step, step))
                if len(bits) != len(nets):
                    sys.exit(f"eco_cones.py: {self.path}: {name} pin {pin} has {len(nets)} bits "
                             f"against {len(bits)}")
                for bit, net in zip(bits, nets):
                    pins[f"{pin}[{bit}]"] = net
            self.pins[name] = pins
            if cell is None:
                continue
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    continue
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"eco_cones.py: {self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))


# CELL KINDS
def base_function(master):
    match = re.match(r"^(.*?)x(?:\d|p)", master)
    return match.group(1) if match else master


def is_buffer(master):
    return base_function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_register(cells, master):
    cell = cells.get(master)
    return cell is not None and cell.sequential and not cell.clock_gate


# LIBERTY FUNCTIONS
# Integers serve as bit vectors, so one call evaluates many patterns.
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        elif token in pins:
            result = f"values[{pins.index(token)}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(f"({conjunction()})")
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda values, mask: {expression}")


# CANONICAL CONES
# One node table for both netlists. A gate is keyed by its function, output pin and input nodes,
# a leaf by register or block pin, port or constant, so gate and net names play no part.
# Buffers are transparent, and children come before their parents.
class Cones:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.nodes = []
        self.leaves_of = []
        self.functions = {}

    def intern(self, key, leaves):
        number = self.table.get(key)
        if number is None:
            number = len(self.nodes)
            self.table[key] = number
            self.nodes.append(key)
            self.leaves_of.append(leaves)
        return number

    def of(self, netlist):
        numbers = {}
        cells = self.cells

        def number_of(net):
            if net in numbers:
                return numbers[net]
            if isinstance(net, tuple):
                value = "1" if net[1].endswith("1") else "0"
                result = self.intern(("constant", value), frozenset([("constant", value)]))
                numbers[net] = result
                return result
            driver = netlist.drivers.get(net)
            if driver is None:
                result = self.intern(("undriven",), frozenset([("undriven",)]))
            elif driver[0] == "port":
                leaf = ("port", driver[1])
                result = self.intern(leaf, frozenset([leaf]))
            else:
                instance, pin = driver
                master = netlist.masters[instance]
                cell = cells[master]
                if not cell.combinational():
                    leaf = ("output", instance, pin)
                    result = self.intern(leaf, frozenset([leaf]))
                elif not cell.inputs():
                    value = cell.functions[pin]
                    leaf = ("constant", value)
                    result = self.intern(leaf, frozenset([leaf]))
                elif is_buffer(master):
                    result = number_of(netlist.pins[instance].get(cell.inputs()[0]))
                else:
                    children = []
                    leaves = set()
                    for input_pin in cell.inputs():
                        child = number_of(netlist.pins[instance].get(input_pin))
                        children.append(child)
                        leaves |= self.leaves_of[child]
                    function = (base_function(master), pin)
                    if function not in self.functions:
                        self.functions[function] = compile_function(cell.functions[pin], cell.inputs())
                    key = ("gate", function, tuple(children))
                    result = self.intern(key, frozenset(leaves))
            numbers[net] = result
            return result

        return number_of

    def reached(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.nodes[node][0] == "gate":
                stack.extend(self.nodes[node][2])
        return seen


# DECISION DIAGRAMS
# For the cones that the cuts leave unproved. Past the size limit a proof gives up.
class DiagramFull(Exception):
    pass


class Diagrams:
    def __init__(self, limit):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            if node > self.limit:
                raise DiagramFull()
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operator, first, second):
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        result = self.memo.get(key)
        if result is not None:
            return result
        first_variable, first_low, first_high = self.nodes[first]
        second_variable, second_low, second_high = self.nodes[second]
        variable = min(first_variable, second_variable)
        if first_variable != variable:
            first_low = first_high = first
        if second_variable != variable:
            second_low = second_high = second
        result = self.make(variable, self.apply(operator, first_low, second_low),
                           self.apply(operator, first_high, second_high))
        self.memo[key] = result
        return result


class Bit:
    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def other(self, value):
        if isinstance(value, Bit):
            return value.node
        return 1 if value else 0

    def __and__(self, value):
        return Bit(self.diagrams, self.diagrams.apply("and", self.node, self.other(value)))

    def __or__(self, value):
        return Bit(self.diagrams, self.diagrams.apply("or", self.node, self.other(value)))

    def __xor__(self, value):
        return Bit(self.diagrams, self.diagrams.apply("xor", self.node, self.other(value)))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# FUNCTIONAL EQUIVALENCE
# The new synthesis maps much unchanged logic to other gates (an AO222 became an AO332 with a
# repeated input), so equal structure is not enough. Random leaf values show most differences.
# Equal nodes are then proved bottom-up on exhaustive cuts a few levels deep, which is sound, and
# what stays unproved counts as changed.
class Equivalence:
    PATTERNS = 2048
    CUT_LIMIT = 16
    DEPTH_LIMIT = 8
    TRIES = 4

    def __init__(self, cones, seed=1):
        self.cones = cones
        self.parent = list(range(len(cones.nodes)))
        generator = random.Random(seed)
        mask = (1 << self.PATTERNS) - 1
        self.signature = []
        for node, key in enumerate(cones.nodes):
            if key[0] == "gate":
                values = [self.signature[child] for child in key[2]]
                self.signature.append(cones.functions[key[1]](values, mask) & mask)
            elif key[0] == "constant":
                self.signature.append(mask if key[1] == "1" else 0)
            else:
                self.signature.append(generator.getrandbits(self.PATTERNS))
        self.patterns = {}

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def variables(self, count):
        if count not in self.patterns:
            size = 1 << count
            patterns = []
            for index in range(count):
                block = (1 << (1 << index)) - 1
                period = 1 << (index + 1)
                value = 0
                for start in range(1 << index, size, period):
                    value |= block << start
                patterns.append(value)
            self.patterns[count] = (patterns, (1 << size) - 1)
        return self.patterns[count]

    # Cut at depth
    def equal_at(self, first, second, depth):
        nodes = self.cones.nodes
        remaining = {}
        stack = [(self.find(first), depth), (self.find(second), depth)]
        while stack:
            node, left = stack.pop()
            if remaining.get(node, -1) >= left:
                continue
            remaining[node] = left
            if nodes[node][0] == "gate" and left > 0:
                for child in nodes[node][2]:
                    stack.append((self.find(child), left - 1))
        cut = [node for node, left in remaining.items()
               if nodes[node][0] != "constant" and (nodes[node][0] != "gate" or left == 0)]
        if len(cut) > self.CUT_LIMIT:
            return None
        patterns, mask = self.variables(len(cut))
        values = dict(zip(cut, patterns))

        def value_of(node):
            node = self.find(node)
            if node in values:
                return values[node]
            key = nodes[node]
            if key[0] == "constant":
                result = mask if key[1] == "1" else 0
            else:
                result = self.cones.functions[key[1]]([value_of(child) for child in key[2]], mask) & mask
            values[node] = result
            return result

        return value_of(first) == value_of(second)

    def prove(self, first, second):
        if self.find(first) == self.find(second):
            return True
        if self.signature[first] != self.signature[second]:
            return False
        for depth in range(1, self.DEPTH_LIMIT + 1):
            result = self.equal_at(first, second, depth)
            if result is None:
                return False
            if result:
                self.parent[self.find(first)] = self.find(second)
                return True
        return False

    # Diagrams over the leaves
    def prove_by_diagrams(self, first, second, limit=400000):
        nodes = self.cones.nodes
        order = {}
        stack = [first, second]
        seen = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if nodes[node][0] == "gate":
                stack.extend(reversed(nodes[node][2]))
            elif nodes[node][0] != "constant":
                order.setdefault(node, len(order))
        diagrams = Diagrams(limit)
        true = Bit(diagrams, 1)
        values = {}

        def value_of(node):
            result = values.get(node)
            if result is not None:
                return result
            key = nodes[node]
            if key[0] == "gate":
                result = self.cones.functions[key[1]]([value_of(child) for child in key[2]], true)
                if not isinstance(result, Bit):
                    result = Bit(diagrams, 1 if result else 0)
            elif key[0] == "constant":
                result = Bit(diagrams, 1 if key[1] == "1" else 0)
            else:
                result = Bit(diagrams, diagrams.make(order[node], 0, 1))
            values[node] = result
            return result

        try:
            equal = value_of(first).node == value_of(second).node
        except DiagramFull:
            return None
        if equal:
            self.parent[self.find(first)] = self.find(second)
        return equal

    def merge(self, start_nodes, new_nodes):
        by_signature = collections.defaultdict(list)
        for node in sorted(start_nodes):
            by_signature[self.signature[node]].append(node)
        proved = 0
        for node in sorted(new_nodes - start_nodes):
            if self.cones.nodes[node][0] != "gate":
                continue
            for candidate in by_signature.get(self.signature[node], [])[:self.TRIES]:
                if self.prove(node, candidate):
                    proved += 1
                    break
        return proved


# SINKS
# Non-clock inputs of registers, clock gates, memories and tiles, and output ports
def sinks_of(netlist, cells):
    sinks = {}
    for name, pins in netlist.pins.items():
        cell = cells.get(netlist.masters[name])
        if cell is None:
            sys.exit(f"eco_cones.py: {netlist.path}: no Liberty cell {netlist.masters[name]}")
        if cell.combinational():
            continue
        for pin, direction in cell.directions.items():
            if direction == "input" and pin not in cell.clock_pins:
                sinks[("pin", name, pin)] = pins.get(pin)
    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            sinks[("port", bit)] = bit
    return sinks


def cone_cells(netlist, cells, net, found):
    stack = [net]
    while stack:
        net = stack.pop()
        if isinstance(net, tuple) or net is None:
            continue
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, pin = driver
        cell = cells[netlist.masters[instance]]
        if not cell.combinational() or not cell.inputs() or instance in found:
            continue
        found.add(instance)
        for input_pin in cell.inputs():
            stack.append(netlist.pins[instance].get(input_pin))
    return found


# Clock gate or port of a register
def clock_of(netlist, cells, net):
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("none", net)
        if driver[0] == "port":
            return ("port", driver[1])
        instance, pin = driver
        master = netlist.masters[instance]
        if cells[master].clock_gate:
            port = clock_of(netlist, cells, netlist.pins[instance].get("CLK"))
            return ("gate", instance, port[1])
        if not is_buffer(master):
            return ("other", instance)
        net = netlist.pins[instance].get(cells[master].inputs()[0])
    return ("none", net)


# REGISTER NAMES
# Synthesis ends a register's name with its cell type, which a new reset value changes
# (job_enable$_SDFFE_PP1P_ becomes $_SDFFE_PP0P_). A new register whose name differs from one of
# the start's only there takes the start's name, which the layout carries.
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def align_register_names(start, new, cells):
    start_names = collections.defaultdict(list)
    for name, (master, connections) in start.instances.items():
        if is_register(cells, master):
            start_names[register_key(name)].append(name)
    renamed = []
    for name in sorted(new.instances):
        master, connections = new.instances[name]
        if name in start.instances or not is_register(cells, master):
            continue
        matches = start_names.get(register_key(name), [])
        if len(matches) != 1 or matches[0] in new.instances:
            continue
        new.instances[matches[0]] = new.instances.pop(name)
        renamed.append((name, matches[0]))
    return renamed


def describe(sink):
    if sink[0] == "port":
        return f"port {sink[1]}"
    return f"{sink[1]}/{sink[2]}"


def describe_leaf(leaf):
    if leaf[0] == "output":
        return f"{leaf[1]}/{leaf[2]}"
    if leaf[0] == "port":
        return f"port {leaf[1]}"
    if leaf[0] == "constant":
        return f"constant {leaf[1]}"
    return "undriven"


def tcl_name(name):
    if re.search(r"[{}\s]", name):
        sys.exit(f"eco_cones.py: name '{name}' can't be quoted for Tcl")
    return "{" + name + "}"


# SCAN TWIN
def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(.*)$", master)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Fan-in cones that differ between two synthesized "
                                     "netlists, as a patch of database commands on a routed layout.")
    parser.add_argument("--start-synth", required=True, help="the start's synthesized netlist")
    parser.add_argument("--new-synth", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--start-layout", required=True, help="the start database's netlist")
    parser.add_argument("--liberty", required=True, nargs="+",
                        help="Liberty files for pin directions, as words or in one word with spaces")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    arguments = parser.parse_args()

    cells = read_liberty([path for word in arguments.liberty for path in word.split()])
    start = Netlist(arguments.start_synth)
    new = Netlist(arguments.new_synth)
    final = Netlist(arguments.start_layout)
    renamed = align_register_names(start, new, cells)
    for netlist in (start, new, final):
        netlist.connect(cells)
    for netlist in (start, new, final):
        missing = sorted({master for master in netlist.masters.values() if master not in cells})
        if missing:
            sys.exit(f"eco_cones.py: {netlist.path}: no Liberty cell for {', '.join(missing)}")

    # CONE COMPARISON
    cones = Cones(cells)
    start_number = cones.of(start)
    new_number = cones.of(new)
    start_sinks = sinks_of(start, cells)
    new_sinks = sinks_of(new, cells)

    start_boundary = {name for name, master in start.masters.items() if not cells[master].combinational()}
    new_boundary = {name for name, master in new.masters.items() if not cells[master].combinational()}
    gone = sorted(start_boundary - new_boundary)
    if gone:
        sys.exit("eco_cones.py: registers or blocks gone in the new netlist: " + ", ".join(gone))
    added = sorted(new_boundary - start_boundary)
    not_registers = [name for name in added if not is_register(cells, new.masters[name])]
    if not_registers:
        sys.exit("eco_cones.py: new cells that are not registers: " + ", ".join(not_registers))
    for name in added:
        if scan_twin(new.masters[name]) is None:
            sys.exit(f"eco_cones.py: new register {name} ({new.masters[name]}) has no scan twin")
    gone_sinks = sorted(set(start_sinks) - set(new_sinks))
    if gone_sinks:
        sys.exit("eco_cones.py: sinks gone in the new netlist: " + ", ".join(map(describe, gone_sinks)))

    start_nodes = {sink: start_number(net) for sink, net in start_sinks.items()}
    new_nodes = {sink: new_number(net) for sink, net in new_sinks.items()}
    equivalence = Equivalence(cones)
    proved = equivalence.merge(cones.reached(start_nodes.values()), cones.reached(new_nodes.values()))

    changed = []
    structural = 0
    for sink in sorted(new_sinks):
        new_cone = new_nodes[sink]
        if sink[0] == "pin" and sink[1] in added:
            changed.append((sink, "new register", new_cone))
            continue
        start_cone = start_nodes[sink]
        if start_cone == new_cone:
            continue
        structural += 1
        if equivalence.prove(new_cone, start_cone):
            continue
        verdict = False
        if equivalence.signature[new_cone] == equivalence.signature[start_cone]:
            verdict = equivalence.prove_by_diagrams(new_cone, start_cone)
        if verdict:
            continue
        start_leaves = cones.leaves_of[start_cone]
        new_leaves = cones.leaves_of[new_cone]
        reasons = ["not proved equal" if verdict is None else "differs"]
        if new_leaves - start_leaves:
            reasons.append("reads " + ", ".join(sorted(map(describe_leaf, new_leaves - start_leaves))))
        if start_leaves - new_leaves:
            reasons.append("no longer reads " + ", ".join(sorted(map(describe_leaf, start_leaves - new_leaves))))
        if len(reasons) == 1:
            reasons.append("same leaves")
        changed.append((sink, "; ".join(reasons), new_cone))

    # Clocks of kept registers
    for name in sorted(start_boundary):
        if not is_register(cells, start.masters[name]):
            continue
        before = clock_of(start, cells, start.pins[name].get("CLK"))
        after = clock_of(new, cells, new.pins[name].get("CLK"))
        if before != after:
            sys.exit(f"eco_cones.py: register {name} changes clock from {before} to {after}")

    # MAPPING ONTO THE START DATABASE
    copied = set()
    for sink, reason, number in changed:
        cone_cells(new, cells, new_sinks[sink], copied)
    for name in final.instances:
        if name.startswith("eco_"):
            sys.exit(f"eco_cones.py: the start already has a cell {name}")

    def final_pin_net(instance, pin):
        if instance not in final.pins:
            sys.exit(f"eco_cones.py: {instance} is not in the start database")
        net = final.pins[instance].get(pin)
        if net is None or isinstance(net, tuple):
            sys.exit(f"eco_cones.py: {instance}/{pin} has no net in the start database")
        return net

    def port_buffer(port):
        loads = final.loads.get(port, [])
        buffers = [(name, pin) for name, pin in loads
                   if name != "port" and is_buffer(final.masters[name])]
        if len(loads) != 1 or len(buffers) != 1:
            sys.exit(f"eco_cones.py: input port {port} does not drive one buffer alone in the start")
        return buffers[0][0]

    lines = ["# Generated by scripts/eco_cones.py from the new synthesized netlist; edits are lost.",
             f"# start synthesis: {arguments.start_synth}",
             f"# new synthesis:   {arguments.new_synth}",
             f"# start layout:    {arguments.start_layout}",
             "",
             "set block [ord::get_db_block]",
             "",
             "# LOOKUPS",
             "proc patch_master { name } {",
             "  set master [[ord::get_db] findMaster $name]",
             "  if { $master == \"NULL\" } { error \"patch: no master $name\" }",
             "  return $master",
             "}",
             "proc patch_instance { name } {",
             "  set instance [[ord::get_db_block] findInst $name]",
             "  if { $instance == \"NULL\" } { error \"patch: no instance $name\" }",
             "  return $instance",
             "}",
             "proc patch_term { name pin } {",
             "  set term [[patch_instance $name] findITerm $pin]",
             "  if { $term == \"NULL\" } { error \"patch: no pin $name/$pin\" }",
             "  return $term",
             "}",
             "proc patch_pin_net { name pin } {",
             "  set net [[patch_term $name $pin] getNet]",
             "  if { $net == \"NULL\" } { error \"patch: $name/$pin has no net\" }",
             "  return $net",
             "}",
             "proc patch_port_net { name } {",
             "  set port [[ord::get_db_block] findBTerm $name]",
             "  if { $port == \"NULL\" || [$port getNet] == \"NULL\" } { error \"patch: no port net $name\" }",
             "  return [$port getNet]",
             "}",
             "proc patch_cell { master name } {",
             "  if { [[ord::get_db_block] findInst $name] != \"NULL\" } { error \"patch: $name exists\" }",
             "  return [odb::dbInst_create [ord::get_db_block] [patch_master $master] $name]",
             "}",
             "proc patch_net { name } {",
             "  if { [[ord::get_db_block] findNet $name] != \"NULL\" } { error \"patch: net $name exists\" }",
             "  return [odb::dbNet_create [ord::get_db_block] $name]",
             "}",
             ""]

    # NEW NAMES
    cell_names = {}
    for index, instance in enumerate(sorted(copied)):
        cell_names[instance] = f"eco_{index}"
    net_names = {}
    net_count = 0

    def new_net_name():
        nonlocal net_count
        name = f"eco_net_{net_count}"
        net_count += 1
        return name

    # Nets that the patch drives
    copied_nets = {}
    for instance in sorted(copied):
        cell = cells[new.masters[instance]]
        for pin in cell.outputs():
            net = new.pins[instance].get(pin)
            if net is not None and not isinstance(net, tuple):
                copied_nets[net] = (instance, pin)
    register_nets = {}
    for name in added:
        net = new.pins[name].get("QN")
        if net is None:
            sys.exit(f"eco_cones.py: new register {name} has no QN net")
        register_nets[net] = name

    # Leaves on the start's nets
    leaf_lines = []
    leaf_variables = {}
    tie_cells = []

    def source_of(net, load_name):
        if net is None or isinstance(net, tuple):
            sys.exit(f"eco_cones.py: {load_name} reads {net}, which no tie cell drives")
        driver = new.drivers.get(net)

        # Constants: a tie cell for each load
        if driver and driver[0] != "port":
            cell = cells[new.masters[driver[0]]]
            if cell.combinational() and not cell.inputs():
                tie_name = f"eco_{len(cell_names) + len(tie_cells)}"
                tie_net = new_net_name()
                tie_cells.append((tie_name, new.masters[driver[0]], driver[1], tie_net))
                return f"$eco_nets({tie_net})"
        if net in copied_nets:
            instance, pin = copied_nets[net]
            key = (instance, pin)
            if key not in net_names:
                net_names[key] = new_net_name()
            return f"$eco_nets({net_names[key]})"
        if net in register_nets:
            key = (register_nets[net], "QN")
            if key not in net_names:
                net_names[key] = new_net_name()
            return f"$eco_nets({net_names[key]})"
        if driver is None:
            sys.exit(f"eco_cones.py: {load_name} reads the undriven net {net}")
        if driver[0] == "port":
            port = driver[1]
            if port not in final.port_bits or final.port_bits[port] != "input":
                sys.exit(f"eco_cones.py: input port {port} is not in the start database")
            key = ("port", port)
            if key not in leaf_variables:
                buffer = port_buffer(port)
                variable = f"leaf_{len(leaf_variables)}"
                leaf_variables[key] = variable
                leaf_lines.append(f"# port {port} through its buffer {buffer}")
                leaf_lines.append(f"if {{ [[patch_term {tcl_name(buffer)} A] getNet] != "
                                  f"[patch_port_net {tcl_name(port)}] }} {{ error \"patch: {buffer} "
                                  f"is not the buffer of {port}\" }}")
                leaf_lines.append(f"set eco_nets({variable}) [patch_pin_net {tcl_name(buffer)} Y]")
            return f"$eco_nets({leaf_variables[key]})"
        instance, pin = driver
        if cells[new.masters[instance]].combinational():
            sys.exit(f"eco_cones.py: {load_name} reads {instance}/{pin}, which is outside the copied cone")
        key = ("output", instance, pin)
        if key not in leaf_variables:
            final_pin_net(instance, pin)
            variable = f"leaf_{len(leaf_variables)}"
            leaf_variables[key] = variable
            leaf_lines.append(f"set eco_nets({variable}) [patch_pin_net {tcl_name(instance)} {tcl_name(pin)}]")
        return f"$eco_nets({leaf_variables[key]})"

    connect_lines = []
    for instance in sorted(copied):
        master = new.masters[instance]
        cell = cells[master]
        for pin in cell.inputs():
            net = new.pins[instance].get(pin)
            if net is None:
                sys.exit(f"eco_cones.py: {instance}/{pin} is open in the new netlist")
            source = source_of(net, f"{instance}/{pin}")
            connect_lines.append(f"[$eco_cells({cell_names[instance]}) findITerm {pin}] connect {source}")
        for pin in cell.outputs():
            key = (instance, pin)
            net = new.pins[instance].get(pin)
            if net is None or isinstance(net, tuple):
                continue
            if key not in net_names:
                net_names[key] = new_net_name()
            connect_lines.append(f"[$eco_cells({cell_names[instance]}) findITerm {pin}] connect "
                                 f"$eco_nets({net_names[key]})")

    # New registers
    register_lines = []
    for name in added:
        master = new.masters[name]
        twin = scan_twin(master)
        key = (name, "QN")
        if key not in net_names:
            net_names[key] = new_net_name()
        register_lines.append(f"set eco_register [patch_cell {twin} {tcl_name(name)}]")
        register_lines.append(f"[$eco_register findITerm QN] connect $eco_nets({net_names[key]})")
        source = source_of(new.pins[name]["D"], f"{name}/D")
        register_lines.append(f"[$eco_register findITerm D] connect {source}")
        clock = clock_of(new, cells, new.pins[name].get("CLK"))
        if clock[0] == "gate" and clock[1] in final.instances:
            register_lines.append(f"[$eco_register findITerm CLK] connect [patch_pin_net {tcl_name(clock[1])} GCLK]")
        elif clock[0] in ("gate", "port"):
            port = clock[2] if clock[0] == "gate" else clock[1]
            register_lines.append(f"[$eco_register findITerm CLK] connect [patch_port_net {tcl_name(port)}]")
        else:
            sys.exit(f"eco_cones.py: new register {name} has no clock that the patch can trace")
        register_lines.append("")

    # Changed sinks
    sink_lines = []
    for sink, reason, number in changed:
        if sink[0] == "pin" and sink[1] in added:
            continue
        if sink[0] == "port":
            port = sink[1]
            drivers = [final.drivers.get(port)]
            if drivers[0] is None or drivers[0][0] == "port" or not is_buffer(final.masters[drivers[0][0]]):
                sys.exit(f"eco_cones.py: output port {port} has no buffer in the start")
            buffer = drivers[0][0]
            source = source_of(new_sinks[sink], describe(sink))
            sink_lines.append(f"# port {port}: {reason}")
            sink_lines.append(f"set eco_term [patch_term {tcl_name(buffer)} A]")
        else:
            instance, pin = sink[1], sink[2]
            final_pin_net(instance, pin)
            source = source_of(new_sinks[sink], describe(sink))
            sink_lines.append(f"# {instance}/{pin}: {reason}")
            sink_lines.append(f"set eco_term [patch_term {tcl_name(instance)} {tcl_name(pin)}]")
        sink_lines.append("$eco_term disconnect")
        sink_lines.append(f"$eco_term connect {source}")
        sink_lines.append("")

    # WRITE THE PATCH
    lines.append("# NEW NETS")
    for name in sorted(set(net_names.values()) | {tie[3] for tie in tie_cells},
                       key=lambda text: int(text.rsplit("_", 1)[1])):
        lines.append(f"set eco_nets({name}) [patch_net {name}]")
    lines.append("")
    lines.append("# START NETS THAT THE NEW CONES READ")
    lines.extend(leaf_lines)
    lines.append("")
    lines.append("# NEW CELLS")
    for instance in sorted(copied, key=lambda name: int(cell_names[name][4:])):
        lines.append(f"set eco_cells({cell_names[instance]}) [patch_cell {new.masters[instance]} "
                     f"{cell_names[instance]}]  ;# {instance}")
    for tie_name, master, pin, tie_net in tie_cells:
        lines.append(f"set eco_cells({tie_name}) [patch_cell {master} {tie_name}]")
        lines.append(f"[$eco_cells({tie_name}) findITerm {pin}] connect $eco_nets({tie_net})")
    lines.append("")
    lines.append("# CONNECTIONS OF THE NEW CELLS")
    lines.extend(connect_lines)
    lines.append("")
    lines.append("# NEW REGISTERS")
    lines.append("# Scan pins stay open and the clock pin rests on its gate's or port's net: the placement step")
    lines.append("# moves it to a leaf of the tree and stitches the chain.")
    lines.extend(register_lines)
    lines.append("# CHANGED SINKS")
    lines.extend(sink_lines)
    lines.append(f"puts \"patch: {len(copied) + len(tie_cells)} cells, {len(added)} registers, "
                 f"{sum(1 for item in changed if item[1] != 'new register')} sinks moved\"")
    with open(arguments.patch, "w") as output:
        output.write("\n".join(lines) + "\n")

    # REPORT
    counts = collections.Counter(new.masters[name] for name in copied)
    counts.update(tie[1] for tie in tie_cells)
    report = ["Generated by scripts/eco_cones.py: cones of the new synthesized netlist against the start's",
              f"start synthesis: {arguments.start_synth}",
              f"new synthesis:   {arguments.new_synth}",
              f"start layout:    {arguments.start_layout}",
              "",
              f"sinks compared: {len(new_sinks)} (start {len(start_sinks)})",
              f"other structure: {structural} sinks, of which {structural - sum(1 for item in changed if item[1] != 'new register')} proved equal ({proved} gates of the new netlist merged)",
              f"changed sinks:  {sum(1 for item in changed if item[1] != 'new register')}",
              f"new registers:  {len(added)}",
              f"cells to add:   {len(copied) + len(tie_cells)}",
              "",
              "CHANGED SINKS"]
    for sink, reason, number in changed:
        if reason != "new register":
            size = len(cone_cells(new, cells, new_sinks[sink], set()))
            report.append(f"  {describe(sink)}: {reason} (new cone {size} cells)")
    report.append("")
    report.append("REGISTERS THAT KEEP THE START'S NAME")
    for name, start_name in renamed:
        report.append(f"  {name} is {start_name}")
    report.append("")
    report.append("NEW REGISTERS")
    for name in added:
        clock = clock_of(new, cells, new.pins[name].get("CLK"))
        where = f"gate {clock[1]} of {clock[2]}" if clock[0] == "gate" else clock[1]
        size = len(cone_cells(new, cells, new.pins[name]["D"], set()))
        report.append(f"  {name} ({scan_twin(new.masters[name])}, clock {where}, D cone {size} cells)")
    report.append("")
    report.append("CELLS TO ADD")
    for master, count in sorted(counts.items()):
        report.append(f"  {master} {count}")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[5:10]))


if __name__ == "__main__":
    main()
