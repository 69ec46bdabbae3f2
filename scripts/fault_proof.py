#!/usr/bin/env python3
"""Proves again that sampled redundant (RE) and blocked (BL) stuck-at faults of the flat top are
undetectable: writes each fault's good and faulty capture cones as two netlists for the equivalence
checker, and judges its verdicts (Begonia-CSC architecture, section Stuck-at patterns (release 1.6))."""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict


class Refused(Exception):
    """A fault whose cone falls outside the capture model, which fails its proof."""


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "comb"
        self.bus_pins = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    group_re = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = group_re.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and len(stack) == 3:
                    if kind in ("pin", "bus"):
                        pin = name
                        cell.pins.setdefault(pin, None)
                        if kind == "bus":
                            cell.bus_pins.add(pin)
                    elif kind in ("ff", "latch", "statetable"):
                        if cell.kind != "icg":
                            cell.kind = kind
                    elif kind == "memory":
                        cell.kind = "macro"
            else:
                attribute = attribute_re.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "icg"
                    elif len(stack) == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                    elif len(stack) == 3 and stack[-1] == "ff" and key in ("clear", "preset"):
                        cell.kind = "ff_async"
            depth_change = line.count("{") - line.count("}") - (1 if group else 0)
            for _ in range(-depth_change):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    if kind == "cell" and len(stack) == 1:
                        cell = None
            for _ in range(depth_change):
                stack.append("?")
    return cells


# NETLIST

TOKEN_RE = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.\[\]:#=]",
                      re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb) in order
        self.instances = []      # (cell, instance name, {pin: [net bits, msb first]})


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN_RE.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"{path}: expected {value!r} at token {position}, found {tokens[position]!r}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None, None
        msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
        expect("[")
        position += 1
        expect(":")
        position += 1
        expect("]")
        return msb, lsb

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += read_expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            raise SystemExit(f"{path}: constant {token} in a connection is not read")
        name = net_name(token)
        position += 1
        if tokens[position] == "[" and not token.startswith("\\"):
            index = tokens[position + 1]
            position += 2
            if tokens[position] == ":":
                raise SystemExit(f"{path}: part select of {name} is not read")
            expect("]")
            return [f"{name}[{index}]"]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            raise SystemExit(f"{path}: unexpected {tokens[position]!r} outside a module")
        position += 1
        module = Module(net_name(tokens[position]))
        modules[module.name] = module
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb, lsb = read_range()
                names = []
                while True:
                    names.append(net_name(tokens[position]))
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                if keyword == "inout":
                    raise SystemExit(f"{path}: inout ports are not read")
                if keyword != "wire":
                    for name in names:
                        module.ports.append((name, keyword, msb, lsb))
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            cell = net_name(keyword)
            position += 1
            if tokens[position] == "#":
                raise SystemExit(f"{path}: parameters on {cell} are not read")
            instance = net_name(tokens[position])
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = read_expression()
                expect(")")
                if bits:
                    pins[pin] = bits
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            module.instances.append((cell, instance, pins))
        position += 1
    return modules


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    """The flat top: the top's own cells and those of every tile instance, joined at the tile pins."""

    def __init__(self, top, tile, cells):
        self.cells = cells
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.instances = []      # (flat name, cell, {pin: net})
        self.instance_index = {}
        self.inputs = {}
        self.outputs = {}
        self.tile_instances = []

        for name, direction, msb, lsb in top.ports:
            for bit in port_bits(name, msb, lsb):
                net = self.net(bit)
                if direction == "input":
                    self.inputs[bit] = net
                    self.set_driver(net, ("port", bit))
                else:
                    self.outputs[bit] = net
                    self.loads[net].append(("port", bit))

        for cell_name, instance, pins in top.instances:
            if cell_name == tile.name:
                self.add_tile(tile, instance, pins)
            else:
                self.add_instance(instance, cell_name, {pin: bits for pin, bits in pins.items()}, "")

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return index

    def set_driver(self, net, driver):
        if self.driver[net] is not None:
            raise SystemExit(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = driver

    def add_instance(self, name, cell_name, pins, prefix, mapping=None):
        cell = self.cells.get(cell_name)
        if cell is None:
            raise SystemExit(f"instance {name}: no Liberty view of {cell_name}")
        flat = prefix + name
        if "/" in name:
            raise SystemExit(f"instance name {name} holds a '/', which the fault sites use as separator")
        index = len(self.instances)
        connections = {}
        for pin, bits in pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise SystemExit(f"instance {flat}: {cell_name} has no pin {pin}")
            if pin in cell.bus_pins:
                width = len(bits)
                names = [f"{pin}[{width - 1 - offset}]" for offset in range(width)]
            elif len(bits) == 1:
                names = [pin]
            else:
                raise SystemExit(f"instance {flat}: pin {pin} takes {len(bits)} bits")
            for pin_bit, bit in zip(names, bits):
                net = self.net(mapping(bit) if mapping else prefix + bit if prefix else bit)
                connections[pin_bit] = net
                if direction == "output":
                    self.set_driver(net, (index, pin_bit))
                elif direction == "input":
                    self.loads[net].append((index, pin_bit))
                else:
                    raise SystemExit(f"instance {flat}: pin {pin} of {cell_name} has direction {direction}")
        self.instances.append((flat, cell, connections))
        self.instance_index[flat] = index

    def add_tile(self, tile, instance, pins):
        self.tile_instances.append(instance)
        ports = {}
        for name, direction, msb, lsb in tile.ports:
            bits = pins.get(name, [])
            names = port_bits(name, msb, lsb)
            if bits and len(bits) != len(names):
                raise SystemExit(f"tile {instance}: port {name} has {len(bits)} bits, {len(names)} declared")
            for inner, outer in zip(names, bits):
                ports[inner] = outer
        prefix = instance + "/"

        def mapping(bit):
            return ports.get(bit, prefix + bit)

        for cell_name, name, cell_pins in tile.instances:
            self.add_instance(name, cell_name, cell_pins, prefix, mapping)


# CLASSES OF CELLS

def is_constant(cell):
    outputs = cell.outputs()
    return cell.kind == "comb" and not cell.inputs() and len(outputs) == 1 and \
        cell.functions.get(outputs[0], "").strip() in ("0", "1")


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if cell.kind != "comb" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return 0
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
        return 1
    return None


class Model:
    """Classes of cells and the clock trees of the flat top under the capture model."""

    SCAN_PINS = {"D", "SI", "SE", "CLK", "QN"}
    SYNC_PINS = {"D", "SETN", "RESETN", "CLK", "QN"}

    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks
        self.kind = []
        for flat, cell, connections in design.instances:
            if cell.kind == "ff" and set(cell.pins) == self.SCAN_PINS:
                kind = "scan"
            elif cell.kind == "ff_async" and set(cell.pins) == self.SYNC_PINS:
                kind = "sync"
            elif cell.kind == "icg" and {"CLK", "ENA", "SE", "GCLK"} <= set(cell.pins):
                kind = "icg"
            elif cell.kind == "macro":
                kind = "macro"
            elif cell.kind == "comb":
                kind = "comb"
            else:
                raise SystemExit(f"{flat}: cell {cell.name} of kind {cell.kind} is outside the capture model")
            self.kind.append(kind)

        # Spare flops have their clock on a tie net, so they never capture.
        for index, (flat, cell, connections) in enumerate(design.instances):
            if self.kind[index] == "scan":
                driver = design.driver[connections.get("CLK")] if "CLK" in connections else None
                if driver is None or driver[0] == "port":
                    continue
                if is_constant(design.instances[driver[0]][1]):
                    self.kind[index] = "spare"

        self.trace_clocks()

    def trace_clocks(self):
        """Every clock net from each clock port through buffers, inverters and clock gates, and for
        each scan flop its domain, the clock gates on its path and the inversions."""
        design = self.design
        self.clock_nets = {}             # net: (domain, gates on the way, inversions)
        self.flop_clock = {}             # flop: (domain, gates, inversions)
        self.gate_flops = defaultdict(list)
        self.clock_misuse = []           # (net, load) where a clock reaches a pin that is not a clock pin
        self.macro_clock_pins = []
        self.sync_clock = {}
        for domain in self.clocks:
            net = design.inputs.get(domain)
            if net is None:
                raise SystemExit(f"no clock port {domain}")
            pending = [(net, (), 0)]
            while pending:
                net, gates, inversions = pending.pop()
                if net in self.clock_nets:
                    raise SystemExit(f"clock net {design.net_names[net]} reached twice")
                self.clock_nets[net] = (domain, gates, inversions)
                for load in design.loads[net]:
                    if load[0] == "port":
                        self.clock_misuse.append((net, load))
                        continue
                    index, pin = load
                    flat, cell, connections = design.instances[index]
                    kind = self.kind[index]
                    if kind == "comb" and buffer_polarity(cell) is not None:
                        output = connections.get(cell.outputs()[0])
                        if output is not None:
                            pending.append((output, gates, inversions + buffer_polarity(cell)))
                    elif kind == "icg" and pin == "CLK":
                        output = connections.get("GCLK")
                        if output is not None:
                            pending.append((output, gates + (index,), inversions))
                    elif kind in ("scan", "spare") and pin == "CLK":
                        self.flop_clock[index] = (domain, gates, inversions)
                        for gate in gates:
                            self.gate_flops[gate].append(index)
                    elif kind == "sync" and pin == "CLK":
                        self.sync_clock[index] = (domain, gates, inversions)
                    elif kind == "macro" and pin in ("clk", "rclk", "wclk"):
                        self.macro_clock_pins.append((index, pin))
                    else:
                        self.clock_misuse.append((net, load))

        scan = [index for index, kind in enumerate(self.kind) if kind == "scan"]
        unclocked = [index for index in scan if index not in self.flop_clock]
        if unclocked:
            raise SystemExit(f"{len(unclocked)} scan flops have no clock from {self.clocks}, "
                             f"such as {design.instances[unclocked[0]][0]}")
        for domain in self.clocks:
            parities = {clock[2] % 2 for index, clock in self.flop_clock.items() if clock[0] == domain}
            if len(parities) > 1:
                raise SystemExit(f"the flops of {domain} capture on both edges of the port")
        for gate, flops in self.gate_flops.items():
            if self.clock_nets[design.instances[gate][2]["CLK"]][2] % 2:
                raise SystemExit(f"clock gate {design.instances[gate][0]} sits on an inverted clock")

    def summary(self):
        counts = defaultdict(int)
        for kind in self.kind:
            counts[kind] += 1
        domains = defaultdict(int)
        for index, clock in self.flop_clock.items():
            if self.kind[index] == "scan":
                domains[clock[0]] += 1
        gated = sum(1 for index, clock in self.flop_clock.items() if clock[1] and self.kind[index] == "scan")
        return (f"{len(self.design.instances)} cells: " +
                ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) +
                "; scan flops by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items())) +
                f"; {gated} behind clock gates; {len(self.clock_misuse)} clock loads that are not clock pins")


# FAULT LIST

CLASSES = ("DT", "DC", "UU", "TI", "RE", "BL", "XU", "AB")


class Fault:
    def __init__(self, line_number, fields):
        self.line = line_number
        self.kind, self.value, self.site, self.pattern, self.region, self.members = fields
        if self.kind not in CLASSES:
            raise ValueError(f"class {self.kind}")
        if self.value not in ("0", "1"):
            raise ValueError(f"stuck-at value {self.value}")
        int(self.members)

    def text(self):
        return f"{self.kind} {self.value} {self.site} {self.pattern} {self.region} {self.members}"


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            fields = stripped.split()
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, 6 expected: {stripped}")
            try:
                faults.append(Fault(number, fields))
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: unknown {error}: {stripped}")
    return faults


def region_tile(region):
    """The tile instance that a region names (tile3 or u_tile3), else None for the band, the memories'
    shadow and the functional ports' cones."""
    match = re.fullmatch(r"(?:u_)?tile(\d+)", region)
    return f"u_tile{match.group(1)}" if match else None


def sample(faults, kind, count, seed):
    """A seeded draw spread over the tiles and the band: each tile and the band (with the memories'
    shadow and the ports' cones) take turns, each in a shuffled order."""
    rng = random.Random(f"{seed}:{kind}")
    by_region = defaultdict(list)
    for fault in faults:
        if fault.kind == kind:
            by_region[region_tile(fault.region) or "band"].append(fault)
    queues = []
    for region in sorted(by_region):
        members = sorted(by_region[region], key=lambda fault: fault.line)
        rng.shuffle(members)
        queues.append(members)
    rng.shuffle(queues)
    chosen = []
    while len(chosen) < count and any(queues):
        for queue in queues:
            if queue and len(chosen) < count:
                chosen.append(queue.pop())
    return chosen, sum(len(members) for members in by_region.values())


# CONE

def constant(value):
    return f"1'b{value}"


# One capture pulse is written out as logic, so that the checker compares two combinational
# netlists and cannot pass over the clock gates. Scan flops, macros, unused spare flops and input
# ports are cut to inputs: a flop's loaded state, or a free value. Each observation point is an
# output: what a scan flop holds after a pulse of its own clock (!(SE ? SI : D) where every clock
# gate on its path has ENA | SE at 1 in the loaded state, else its state), a macro input pin, or an
# output port. The reset synchronizer's two flops take the value that the load leaves. Every cone
# that the fault reaches is kept whole down to the cut.
class Cone:
    """The good and the faulty capture cone of one fault."""

    def __init__(self, model, fault):
        self.model = model
        self.design = model.design
        self.fault = fault
        self.locate()
        self.observe()
        self.collect()

    def locate(self):
        design = self.design
        site = self.fault.site
        if "/" not in site:
            raise Refused(f"site {site} names no pin")
        path, pin = site.rsplit("/", 1)
        index = design.instance_index.get(path)
        if index is None:
            raise Refused(f"no cell {path} in the netlist")
        flat, cell, connections = design.instances[index]
        if pin not in cell.pins:
            raise Refused(f"{cell.name} has no pin {pin}")
        if pin not in connections:
            raise Refused(f"pin {site} is not connected")
        self.index = index
        self.pin = pin
        self.output_fault = cell.pins[pin] == "output"
        self.fault_net = connections[pin]
        tile = path.split("/", 1)[0] if "/" in path else None
        if tile != region_tile(self.fault.region):
            raise Refused(f"region {self.fault.region} does not hold {site}")

    # The faulty machine reads each pin through this, with the stuck value at the site.
    def pin_value(self, index, pin, faulty):
        if index == "port":
            net = self.design.outputs[pin]
        else:
            net = self.design.instances[index][2].get(pin)
            if net is None:
                raise Refused(f"pin {pin} of {self.design.instances[index][0]} is unconnected")
            if faulty and not self.output_fault and index == self.index and pin == self.pin:
                return constant(self.fault.value)
        if faulty and self.output_fault and net == self.fault_net:
            return constant(self.fault.value)
        return net

    def observe(self):
        """The observation points that the fault can reach, and the flops whose clock it stops."""
        design, model = self.design, self.model
        self.flops = set()
        self.clock_off = set()
        self.macro_pins = []
        self.ports = []
        seen_nets = set()
        pending_nets = []
        kind = model.kind[self.index]
        if self.output_fault:
            pending_nets.append(self.fault_net)
        elif self.pin == "CLK" and kind == "scan":
            self.flops.add(self.index)
            self.clock_off.add(self.index)
        elif self.pin == "CLK" and kind == "icg":
            pending_nets.append(design.instances[self.index][2]["GCLK"])
        elif self.pin == "CLK" and kind == "spare":
            pass
        else:
            pending_nets.extend(self.affected_by_pin(self.index, self.pin))

        while pending_nets:
            net = pending_nets.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            if net in model.clock_nets:
                self.clock_below(net)
                continue
            for load in design.loads[net]:
                if load[0] == "port":
                    self.ports.append(load[1])
                    continue
                pending_nets.extend(self.affected_by_pin(*load))
        self.ports = sorted(set(self.ports))
        self.macro_pins = sorted(set(self.macro_pins))

    def affected_by_pin(self, index, pin):
        """Nets that change when the value at an input pin changes; observation points are noted."""
        design, model = self.design, self.model
        kind = model.kind[index]
        flat, cell, connections = design.instances[index]
        if kind == "comb":
            return [connections[output] for output in cell.outputs() if output in connections]
        if kind == "scan":
            if pin == "CLK":
                raise Refused(f"a data net reaches the clock pin of {flat}")
            self.flops.add(index)
            return []
        if kind == "spare":
            return []
        if kind == "icg":
            if pin == "CLK":
                raise Refused(f"a data net reaches the clock pin of clock gate {flat}")
            self.flops.update(flop for flop in model.gate_flops[index] if model.kind[flop] == "scan")
            return []
        if kind == "sync":
            if pin == "CLK":
                raise Refused(f"the fault reaches the clock of the reset synchronizer {flat}")
            return [connections["QN"]] if "QN" in connections else []
        if kind == "macro":
            if (index, pin) in model.macro_clock_pins:
                raise Refused(f"the fault reaches the clock pin {pin} of macro {flat}")
            self.macro_pins.append((index, pin))
            return []
        raise Refused(f"{flat} of kind {kind}")

    def clock_below(self, net):
        """A stuck clock net gives the flops below it no edge in capture."""
        design, model = self.design, self.model
        pending = [net]
        while pending:
            net = pending.pop()
            for load in design.loads[net]:
                if load[0] == "port":
                    raise Refused(f"clock net {design.net_names[net]} reaches port {load[1]}")
                index, pin = load
                kind = model.kind[index]
                flat, cell, connections = design.instances[index]
                if kind == "comb" and buffer_polarity(cell) is not None:
                    pending.append(connections[cell.outputs()[0]])
                elif kind == "icg" and pin == "CLK":
                    pending.append(connections["GCLK"])
                elif kind == "scan" and pin == "CLK":
                    self.flops.add(index)
                    self.clock_off.add(index)
                elif kind == "spare" and pin == "CLK":
                    continue
                else:
                    raise Refused(f"the stuck clock reaches {flat}/{pin}, which the capture model leaves out")

    def collect(self):
        """The cells of the backward cone of every observation point, cut at flops, macros and ports."""
        design, model = self.design, self.model
        self.gates = {}
        for flop in self.flops:
            for gate in model.flop_clock[flop][1]:
                self.gates[gate] = None
        needed = []
        for flop in self.flops:
            needed += [("pin", flop, pin) for pin in ("D", "SI", "SE")]
        for gate in self.gates:
            needed += [("pin", gate, pin) for pin in ("ENA", "SE")]
        for index, pin in self.macro_pins:
            needed.append(("pin", index, pin))
        for port in self.ports:
            needed.append(("net", design.outputs[port]))

        self.cells = set()
        self.syncs = set()
        self.cut = {}            # net: description of the free input that drives it
        self.state = {}          # scan flop: its loaded state, a free input
        for flop in self.flops:
            self.state[flop] = None
        seen = set()
        pending = []
        for item in needed:
            if item[0] == "pin":
                index, pin = item[1], item[2]
                net = design.instances[index][2].get(pin)
                if net is None:
                    raise Refused(f"pin {pin} of {design.instances[index][0]} is unconnected")
                pending.append(net)
            else:
                pending.append(item[1])
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in model.clock_nets:
                raise Refused(f"clock net {design.net_names[net]} is read as data")
            driver = design.driver[net]
            if driver is None:
                raise Refused(f"net {design.net_names[net]} has no driver")
            if driver[0] == "port":
                port = driver[1]
                if port in model.clocks:
                    raise Refused(f"clock port {port} is read as data")
                if port not in ("scan_en", "test_mode"):
                    self.cut[net] = f"port {port}"
                continue
            index, pin = driver
            kind = model.kind[index]
            flat, cell, connections = design.instances[index]
            if kind == "comb":
                self.cells.add(index)
                pending.extend(connections[input_pin] for input_pin in cell.inputs() if input_pin in connections)
                missing = [input_pin for input_pin in cell.inputs() if input_pin not in connections]
                if missing:
                    raise Refused(f"input {missing[0]} of {flat} is unconnected")
            elif kind == "scan":
                self.state[index] = None
                self.cut[net] = ("state", index)
            elif kind == "spare":
                self.cut[net] = f"spare flop {flat}"
            elif kind == "macro":
                self.cut[net] = f"macro {flat} pin {pin}"
            elif kind == "sync":
                self.syncs.add(index)
                for input_pin in ("D", "SETN", "RESETN"):
                    if input_pin not in connections:
                        raise Refused(f"pin {input_pin} of {flat} is unconnected")
                    pending.append(connections[input_pin])
            else:
                raise Refused(f"net {design.net_names[net]} comes from {flat} ({kind})")

    # NETLISTS

    def write(self, path, faulty):
        design, model = self.design, self.model
        state_order = sorted(self.state, key=lambda index: design.instances[index][0])
        self.state_order = state_order
        state_index = {flop: position for position, flop in enumerate(state_order)}
        free_nets = sorted((net for net, source in self.cut.items() if not isinstance(source, tuple)),
                           key=lambda net: design.net_names[net])
        self.free_nets = free_nets
        free_index = {net: position for position, net in enumerate(free_nets)}
        observed = []
        for flop in sorted(self.flops, key=lambda index: design.instances[index][0]):
            observed.append(("capture", flop))
        for index, pin in self.macro_pins:
            observed.append(("macro", index, pin))
        for port in self.ports:
            observed.append(("port", port))
        self.observed = observed
        if not observed:
            raise Refused("the fault reaches no observation point")

        def name(net):
            return f"n{net}"

        def value(item):
            return item if isinstance(item, str) else name(item)

        nets = set()
        lines = []
        body = []
        for net, source in sorted(self.cut.items()):
            nets.add(net)
            if isinstance(source, tuple):
                body.append(f"  assign {name(net)} = state[{state_index[source[1]]}];")
            else:
                body.append(f"  assign {name(net)} = free[{free_index[net]}];")
        for port in ("scan_en", "test_mode"):
            net = design.inputs[port]
            nets.add(net)
            body.append(f"  assign {name(net)} = {port};")

        # Loaded state of the reset synchronizer: set and reset act at once, else the data input
        # has been clocked in during the load (QN = !SETN ? 0 : !RESETN ? 1 : !D).
        for index in sorted(self.syncs):
            flat, cell, connections = design.instances[index]
            setn = value(self.pin_value(index, "SETN", faulty))
            resetn = value(self.pin_value(index, "RESETN", faulty))
            data = value(self.pin_value(index, "D", faulty))
            net = connections["QN"]
            nets.add(net)
            body.append(f"  assign {name(net)} = {setn} & ~({resetn} & {data});  // {flat}")

        for index in sorted(self.cells):
            flat, cell, connections = design.instances[index]
            pins = []
            for pin in sorted(connections):
                net = connections[pin]
                if cell.pins[pin] == "output":
                    if faulty and self.output_fault and index == self.index and pin == self.pin:
                        pins.append(f".{pin}()")
                        continue
                    nets.add(net)
                    pins.append(f".{pin}({name(net)})")
                else:
                    pins.append(f".{pin}({value(self.pin_value(index, pin, faulty))})")
                    nets.add(net)
            body.append(f"  {cell.name} \\{flat} ({', '.join(pins)});")

        for position, item in enumerate(observed):
            if item[0] == "capture":
                flop = item[1]
                data = value(self.pin_value(flop, "D", faulty))
                scan_in = value(self.pin_value(flop, "SI", faulty))
                scan_enable = value(self.pin_value(flop, "SE", faulty))
                if faulty and flop in self.clock_off:
                    enable = constant(0)
                else:
                    terms = []
                    for gate in model.flop_clock[flop][1]:
                        terms.append(f"({value(self.pin_value(gate, 'ENA', faulty))} | "
                                     f"{value(self.pin_value(gate, 'SE', faulty))})")
                    enable = " & ".join(terms) if terms else constant(1)
                body.append(f"  assign observed[{position}] = ({enable}) ? "
                            f"~({scan_enable} ? {scan_in} : {data}) : state[{state_index[flop]}];")
            elif item[0] == "macro":
                body.append(f"  assign observed[{position}] = {value(self.pin_value(item[1], item[2], faulty))};")
            else:
                body.append(f"  assign observed[{position}] = {value(self.pin_value('port', item[1], faulty))};")

        lines.append("// Generated by scripts/fault_proof.py: the " + ("faulty" if faulty else "good") +
                     f" capture cone of {self.fault.kind} stuck-at-{self.fault.value} {self.fault.site}")
        lines.append("module fault_cone (scan_en, test_mode, state, free, observed);")
        lines.append("  input scan_en;")
        lines.append("  input test_mode;")
        lines.append(f"  input [{max(len(state_order), 1) - 1}:0] state;")
        lines.append(f"  input [{max(len(free_nets), 1) - 1}:0] free;")
        lines.append(f"  output [{len(observed) - 1}:0] observed;")
        for net in sorted(nets):
            lines.append(f"  wire {name(net)};")
        lines += body
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def write_map(self, path):
        design = self.design
        with open(path, "w") as handle:
            handle.write(f"# Generated by scripts/fault_proof.py: ports of the cone of {self.fault.text()}\n")
            handle.write(f"cells {len(self.cells)}\nsynchronizers {len(self.syncs)}\n"
                         f"states {len(self.state_order)}\nfree {len(self.free_nets)}\n"
                         f"observed {len(self.observed)}\nclock_stopped {len(self.clock_off)}\n")
            for position, flop in enumerate(self.state_order):
                handle.write(f"state[{position}] {design.instances[flop][0]}\n")
            for position, net in enumerate(self.free_nets):
                handle.write(f"free[{position}] {self.cut[net]}\n")
            for position, item in enumerate(self.observed):
                if item[0] == "capture":
                    what = f"capture {design.instances[item[1]][0]} ({self.model.flop_clock[item[1]][0]})"
                elif item[0] == "macro":
                    what = f"macro pin {design.instances[item[1]][0]}/{item[2]}"
                else:
                    what = f"port {item[1]}"
                handle.write(f"observed[{position}] {what}\n")


# COMMANDS

def load_design(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.macro_liberty:
        before = set(cells)
        read_liberty(path, cells)
        for name in set(cells) - before:
            cells[name].kind = "macro"
    top_modules = read_netlist(arguments.top)
    tile_modules = read_netlist(arguments.tile)
    top = top_modules.get(arguments.top_name)
    tile = tile_modules.get(arguments.tile_name)
    if top is None or tile is None:
        raise SystemExit(f"no module {arguments.top_name} in {arguments.top} or {arguments.tile_name} in {arguments.tile}")
    design = Design(top, tile, cells)
    model = Model(design, arguments.clocks)
    return design, model


def build(arguments):
    faults = read_faults(arguments.faults)
    chosen = []
    short = []
    for kind in arguments.classes:
        drawn, available = sample(faults, kind, arguments.count, arguments.seed)
        if not available:
            raise SystemExit(f"no fault of class {kind} in {arguments.faults}")
        if available < arguments.count:
            short.append(f"{kind} {available} of {arguments.count}")
        chosen += drawn

    design, model = load_design(arguments)
    print(model.summary())

    # Bad input: detected faults claimed redundant. Faults on a clock net or outside the capture
    # model are passed over, since they would fail for another reason.
    if arguments.claim_detected:
        candidates, available = sample(faults, "DT", len(faults), arguments.seed)
        claimed = 0
        for fault in candidates:
            try:
                cone = Cone(model, fault)
                cone.write(os.devnull, faulty=False)
            except Refused:
                continue
            if cone.clock_off:
                continue
            chosen.append(Fault(fault.line, ["RE"] + fault.text().split()[1:]))
            claimed += 1
            if claimed == arguments.claim_detected:
                break
        if claimed < arguments.claim_detected:
            raise SystemExit(f"{claimed} detected faults to claim redundant, {arguments.claim_detected} asked")
    if not chosen:
        raise SystemExit("no fault to prove")

    os.makedirs(arguments.out, exist_ok=True)
    if os.listdir(arguments.out):
        raise SystemExit(f"{arguments.out} is not empty")
    with open(os.path.join(arguments.out, "sample.txt"), "w") as handle:
        handle.write(f"# Generated by scripts/fault_proof.py from {os.path.basename(arguments.faults)}, "
                     f"seed {arguments.seed}, {arguments.count} a class\n")
        handle.write(f"# short: {', '.join(short) if short else 'none'}\n")
        if arguments.claim_detected:
            handle.write(f"# bad input: {arguments.claim_detected} detected (DT) faults claimed redundant (RE)\n")
        handle.write("# proof class value site pattern region members cells observed\n")
        for number, fault in enumerate(chosen, 1):
            folder = os.path.join(arguments.out, f"{number:03d}")
            os.makedirs(os.path.join(folder, "in"))
            try:
                cone = Cone(model, fault)
                cone.write(os.path.join(folder, "in", "good.v"), faulty=False)
                cone.write(os.path.join(folder, "in", "faulty.v"), faulty=True)
                cone.write_map(os.path.join(folder, "cone.txt"))
                stats = f"{len(cone.cells)} {len(cone.observed)}"
            except Refused as reason:
                with open(os.path.join(folder, "refused.txt"), "w") as refused:
                    refused.write(f"{reason}\n")
                for stale in ("good.v", "faulty.v"):
                    if os.path.exists(os.path.join(folder, "in", stale)):
                        os.remove(os.path.join(folder, "in", stale))
                stats = "- -"
            handle.write(f"{number:03d} {fault.text()} {stats}\n")
            print(f"{number:03d} {fault.text()}: " + (f"{len(cone.cells)} cells, {len(cone.observed)} observed"
                                                      if stats != "- -" else "refused"))


def read_result(folder, variant, observed):
    """The verdict of one proof, held to the cone: every observation point compared."""
    path = os.path.join(folder, f"result_{variant}.txt")
    if not os.path.exists(path):
        return "error", "no result"
    result = {}
    with open(path) as handle:
        for line in handle:
            key, _, text = line.strip().partition(" ")
            result[key] = text
    verdict = result.get("verdict", "error")
    detail = result.get("detail", "")
    if verdict != "proven":
        return verdict, detail
    compared = result.get("compared")
    if observed is None or compared != str(observed):
        return "error", f"{compared} points compared, the cone has {observed}"
    held = "scan_en=0 test_mode=0" if variant == "held" else "none"
    if result.get("held") != held:
        return "error", f"inputs held: {result.get('held')}, expected {held}"
    return "proven", f"{compared} points, {result.get('seconds', '?')} s"


def summary(arguments):
    header = []
    rows = []
    with open(os.path.join(arguments.out, "sample.txt")) as handle:
        for line in handle:
            (header if line.startswith("#") else rows).append(line.split())
    short = " ".join(next(fields for fields in header if fields[:2] == ["#", "short:"])[2:])
    held_counts = defaultdict(lambda: [0, 0])
    free_counts = defaultdict(lambda: [0, 0])
    misses = []
    lines = []
    for row in rows:
        number, kind, value, site = row[0], row[1], row[2], row[3]
        folder = os.path.join(arguments.out, number)
        observed = None
        if os.path.exists(os.path.join(folder, "refused.txt")):
            with open(os.path.join(folder, "refused.txt")) as handle:
                reason = handle.read().strip()
            held = free = ("refused", reason)
        else:
            if os.path.exists(os.path.join(folder, "cone.txt")):
                with open(os.path.join(folder, "cone.txt")) as handle:
                    for line in handle:
                        if line.startswith("observed "):
                            observed = int(line.split()[1])
            held = read_result(folder, "held", observed)
            free = read_result(folder, "free", observed)
        held_counts[kind][1] += 1
        free_counts[kind][1] += 1
        held_counts[kind][0] += held[0] == "proven"
        free_counts[kind][0] += free[0] == "proven"
        if held[0] != "proven":
            misses.append(f"{number} {kind} sa{value} {site}: {held[0]} with scan_en and test_mode at 0 ({held[1]})")
        if kind == "RE" and free[0] != "proven":
            misses.append(f"{number} {kind} sa{value} {site}: {free[0]} with scan_en and test_mode free ({free[1]})")
        lines.append(f"{number} {kind} sa{value} {site}: held {held[0]} ({held[1]}); free {free[0]} ({free[1]})")

    report = [f"fault proofs in {arguments.out}", *[" ".join(fields) for fields in header], *lines, ""]
    for kind in sorted(held_counts):
        report.append(f"{kind}: {held_counts[kind][0]} of {held_counts[kind][1]} proven with scan_en and test_mode at 0, "
                      f"{free_counts[kind][0]} of {free_counts[kind][1]} with both free")
    report.append(f"classes short of the sample size: {short}")
    report += [f"MISS {miss}" for miss in misses]
    verdict = "FAULT PROOF PASS" if rows and not misses else "FAULT PROOF FAIL"
    report.append(verdict)
    text = "\n".join(report) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "FAULT PROOF PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    builder = commands.add_parser("build")
    builder.add_argument("--faults", required=True)
    builder.add_argument("--top", required=True)
    builder.add_argument("--tile", required=True)
    builder.add_argument("--top-name", default="begonia_csc")
    builder.add_argument("--tile-name", default="csc_tile")
    builder.add_argument("--liberty", nargs="+", required=True)
    builder.add_argument("--macro-liberty", nargs="*", default=[])
    builder.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    builder.add_argument("--classes", nargs="*", default=["RE", "BL"])
    builder.add_argument("--count", type=int, default=20)
    builder.add_argument("--seed", type=int, default=1)
    builder.add_argument("--claim-detected", type=int, default=0,
                         help="adds this many detected faults, drawn with the seed, claimed redundant")
    builder.add_argument("--out", required=True)
    judge = commands.add_parser("summary")
    judge.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "build":
        build(arguments)
        return 0
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
