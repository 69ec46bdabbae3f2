import pathlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CELL_PORTS = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
CELL_MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.M | re.S)


class NetlistError(Exception):
    pass


def plain(name):
    """The name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """The name written so that the simulator reads it as one identifier."""
    return "\\" + plain(name) + " "


def reference(scope, bit):
    """A hierarchical reference to a net or a bit of a bus in scope."""
    if bit.startswith("\\") or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", bit):
        return f"{scope}.{escaped(bit)}"
    return f"{scope}.{bit}"


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin -> list of bit names, most significant first
        self.text = {}  # pin -> connection as written


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}  # bus name -> (msb, lsb)
        self.instances = {}

    def bits(self, name):
        """The bits of a net or port as written without an index, most significant first."""
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    text = COMMENT.sub(" ", pathlib.Path(path).read_text())
    modules = {}
    words = TOKEN.findall(text)
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise NetlistError(f"{path}: expected '{word}' at token {position}, found '{words[position]}'")
        position += 1

    def connection():
        """A pin's connection: a net, a bit, a constant or a concatenation, as a list of bits."""
        nonlocal position
        if words[position] == "{":
            position += 1
            bits = []
            while True:
                bits.extend(connection())
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        # An escaped net keeps its backslash, so that it never reads as a bit of a bus.
        name = words[position]
        position += 1
        if words[position] == "[":
            index = words[position + 1]
            if words[position + 2] == ":":
                high, low = int(index), int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        if re.match(r"\d+'[bB]", name):
            width, digits = name.split("'")
            digits = digits[1:].replace("_", "")
            return ["1'b" + digit for digit in digits.rjust(int(width), "0")]
        return current.bits(name)

    current = None
    while position < len(words):
        word = words[position]
        if word == "module":
            current = Module(plain(words[position + 1]))
            modules[current.name] = current
            position += 2
            expect("(")
            while words[position] != ")":
                if words[position] != ",":
                    current.ports.append(plain(words[position]))
                position += 1
            position += 1
            expect(";")
        elif word == "endmodule":
            current = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while True:
                name = plain(words[position])
                position += 1
                if word != "wire":
                    current.direction[name] = word
                if width is not None:
                    current.width[name] = width
                if words[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif word == "assign":
            raise NetlistError(f"{path}: assign statements are not expected in a routed netlist")
        elif current is not None:
            instance = Instance(plain(word), plain(words[position + 1]))
            position += 2
            expect("(")
            while words[position] != ")":
                expect(".")
                pin = words[position]
                position += 1
                expect("(")
                start = position
                if words[position] == ")":
                    bits = []
                else:
                    bits = connection()
                instance.pins[pin] = bits
                instance.text[pin] = " ".join(words[start:position])
                expect(")")
                if words[position] == ",":
                    position += 1
            position += 1
            expect(";")
            if instance.name in current.instances:
                raise NetlistError(f"{path}: instance {instance.name} twice in {current.name}")
            current.instances[instance.name] = instance
        else:
            raise NetlistError(f"{path}: unexpected '{word}' outside a module")
    return modules


def read_cell_directions(path):
    """Pin directions of every cell model in the kit's Verilog (or a copy of it)."""
    directions = {}
    for match in CELL_MODULE.finditer(pathlib.Path(path).read_text()):
        pins = {}
        for kind, names in CELL_PORTS.findall(match.group(0)):
            for name in names.split(","):
                name = name.strip().split()[-1] if name.strip() else ""
                if name:
                    pins[name] = kind
        directions[match.group(1)] = pins
    if not directions:
        raise NetlistError(f"{path}: no cell model")
    return directions


# SCAN CHAIN TRACE
# A chain is followed backwards from each scan output port, through buffers and inverters, from
# every scan cell's SI pin to the output of the cell before it, and across the ports of a
# hardened block's instances. Every SDFH cell inverts between SI and QN.
SCAN_CELL = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class Design:
    def __init__(self, modules, top, directions):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.directions = directions
        self.drivers = {}
        for name, module in modules.items():
            self.drivers[name] = self._drivers(module)

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].direction.get(pin)
        cell = self.directions.get(instance.cell)
        if cell is None:
            return None
        return cell.get(pin)

    def _drivers(self, module):
        drivers = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance, pin) != "output":
                    continue
                if instance.cell in self.modules:
                    width = self.modules[instance.cell].bits(pin)
                    if len(width) != len(bits):
                        raise NetlistError(f"{module.name}/{instance.name}.{pin}: {len(bits)} bits "
                                           f"for a port of {len(width)}")
                    for bit, port_bit in zip(bits, width):
                        drivers[bit] = (instance, port_bit)
                else:
                    for bit in bits:
                        drivers[bit] = (instance, pin)
        return drivers

    def walk_back(self, module, net):
        """From a net to the scan cell, input port or block output that drives it through
        buffers and inverters; returns (kind, object, port or pin bit, inversions)."""
        inversions = 0
        seen = 0
        while True:
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{module.name}: loop of buffers behind {net}")
            if module.direction.get(net.split("[")[0]) == "input" or module.direction.get(net) == "input":
                return ("port", None, net, inversions)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                raise NetlistError(f"{module.name}: net {net} has no driver")
            instance, pin = driver
            if instance.cell in self.modules:
                return ("block", instance, pin, inversions)
            if SCAN_CELL.match(instance.cell) and pin == "QN":
                return ("cell", instance, pin, inversions)
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                if INVERTER.match(instance.cell):
                    inversions ^= 1
                net = instance.pins["A"][0]
                continue
            raise NetlistError(f"{module.name}: scan path through {instance.cell} {instance.name}.{pin}")

    def module_chain(self, module_name, out_net):
        """Cells of the chain that ends at out_net of a module, from its scan input on, each as
        [name, inversion flag]; returns the scan input port bit, the cells and the trailing
        inversion."""
        module = self.modules[module_name]
        kind, instance, pin, tail = self.walk_back(module, out_net)
        cells = []

        # Inversions found on a walk belong to the element that the walk started from.
        while kind != "port":
            if kind == "cell":
                kind_before, before, before_pin, inversions = self.walk_back(module, instance.pins["SI"][0])
                cells.insert(0, [instance.name, 1 ^ inversions])
            else:
                index = pin.split("[")[1].rstrip("]")
                if pin != f"scan_out[{index}]":
                    raise NetlistError(f"{module.name}: chain leaves {instance.name} on {pin}")
                inner_in, inner_cells, inner_tail = self.module_chain(instance.cell, pin)
                if not inner_cells:
                    raise NetlistError(f"{instance.cell}: chain {pin} holds no cell")
                if cells:
                    cells[0][1] ^= inner_tail
                else:
                    tail ^= inner_tail
                cells[0:0] = [[instance.name + "/" + name, flag] for name, flag in inner_cells]
                kind_before, before, before_pin, inversions = self.walk_back(
                    module, self._block_input_net(instance, inner_in))
                cells[0][1] ^= inversions
            kind, instance, pin = kind_before, before, before_pin
        return pin, cells, tail

    def clock_port(self, module_name, net, path=()):
        """The top port that clocks a net, through buffers, inverters, clock gates and blocks."""
        module = self.modules[module_name]
        while True:
            if module.direction.get(net) == "input":
                if not path:
                    return net
                parent_module, instance = path[-1]
                return self.clock_port(parent_module, instance.pins[net][0], path[:-1])
            driver = self.drivers[module.name].get(net)
            if driver is None:
                raise NetlistError(f"{module.name}: clock net {net} has no driver")
            instance, pin = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            else:
                raise NetlistError(f"{module.name}: clock {net} comes from {instance.cell} {instance.name}")

    def cell_clock(self, path):
        """The clock port of a scan cell given by its path (blocks separated by '/')."""
        parts = path.split("/")
        module_name = self.top
        trail = []
        for block in parts[:-1]:
            instance = self.modules[module_name].instances[block]
            trail.append((module_name, instance))
            module_name = instance.cell
        instance = self.modules[module_name].instances[parts[-1]]
        return self.clock_port(module_name, instance.pins["CLK"][0], tuple(trail))

    def _block_input_net(self, instance, port_bit):
        name, index = port_bit.split("[")
        index = int(index.rstrip("]"))
        bits = instance.pins[name]
        msb, lsb = self.modules[instance.cell].width.get(name, (0, 0))
        position = msb - index if msb >= lsb else index - msb
        return bits[position]
