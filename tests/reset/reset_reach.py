#!/usr/bin/env python3
import argparse
import collections
import json
import os
import subprocess
import sys

# RULES
# An assertion of rst_n changes these nets between clock edges, so only the synchronizer, the data input of
# the plain flip-flop behind it and the three ports that the assertion forces low may load them. Names are
# the flat elaboration's.
RESET_PORT = "rst_n"
SYNC_STAGES = ("u_control.u_reset_sync.first_stage", "u_control.u_reset_sync.second_stage")
STAGE_OUTPUT = "u_control.u_reset_sync.second_stage"
NEXT_FLOP = "u_control.reset_delayed_n"
FORCED_PORTS = ("job_ready", "fill_ready", "res_valid")

# CELL KINDS
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
STATE_TYPES = ASYNC_TYPES | {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff", "$memwr", "$memwr_v2",
                             "$meminit", "$meminit_v2", "$mem", "$mem_v2"}
BITWISE_TYPES = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$bwmux"}
LOGIC_TYPES = BITWISE_TYPES | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$mux", "$pmux", "$bmux", "$demux", "$concat", "$slice", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa",
    "$tribuf", "$scopeinfo"}


def elaborate(files, top, json_path, log_path):
    script = "read_slang --threads 1 --ignore-assertions --empty-blackboxes --top {} {}; hierarchy -top {}; " \
             "write_json {}".format(top, " ".join(files), top, json_path)
    with open(log_path, "w") as log:
        status = subprocess.call(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        raise SystemExit("RESET REACH FAIL: the elaboration ended with exit {}".format(status))


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else "{}[{}]".format(name, index))
        self.loads = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit("RESET REACH FAIL: cell {} of type {} has no port directions".format(
                    cell_name, cell["type"]))
            for pin, bits in cell["connections"].items():
                if directions[pin] != "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((cell_name, pin, index))
        self.output_bits = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    self.output_bits.setdefault(bit, []).append((port, index))

    def name_of(self, bit):
        names = self.names.get(bit)
        if not names:
            return None
        return sorted(names, key=lambda name: (-name.count("."), name))[0]

    def register_name(self, cell_name):
        """The public name on a state cell's output, else the cell's own name."""
        cell = self.cells[cell_name]
        for pin in ("Q", "DATA"):
            for bit in cell["connections"].get(pin, []):
                name = self.name_of(bit) if isinstance(bit, int) else None
                if name:
                    return name.split("[")[0]
        return cell_name

    def is_state(self, cell_name):
        cell = self.cells[cell_name]
        kind = cell["type"]
        if not kind.startswith("$"):
            return True
        if kind in STATE_TYPES:
            return True
        if kind in ("$memrd", "$memrd_v2"):
            return int(cell["parameters"].get("CLK_ENABLE", "0"), 2) != 0
        if kind in LOGIC_TYPES:
            return False
        raise SystemExit("RESET REACH FAIL: no rule for cell {} of type {}".format(cell_name, kind))

    def fanout(self, cell_name, pin, index):
        """Output bits of a logic cell that its input bit can change."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        outputs = [bit for out_pin, bits in connections.items() if directions[out_pin] == "output" for bit in bits]
        if kind in ("$memrd", "$memrd_v2"):
            return connections["DATA"]
        if "Y" in connections:
            width = len(connections["Y"])
            if kind in BITWISE_TYPES and all(len(bits) == width for bits in connections.values()):
                return [connections["Y"][index]]
            if kind == "$mux" and pin in ("A", "B"):
                return [connections["Y"][index]]
            if kind == "$pmux" and pin in ("A", "B"):
                return [connections["Y"][index % width]]
        return outputs


def trace(netlist, source_bits):
    """Loads reached from the source bits, each with one path of net names."""
    parent = {bit: None for bit in source_bits}
    frontier = collections.deque(source_bits)
    reached = []
    while frontier:
        bit = frontier.popleft()
        for port, index in netlist.output_bits.get(bit, []):
            reached.append(("port", port, index, bit))
        for cell_name, pin, index in netlist.loads.get(bit, []):
            if netlist.is_state(cell_name):
                reached.append(("cell", cell_name, pin, bit))
                continue
            for out_bit in netlist.fanout(cell_name, pin, index):
                if isinstance(out_bit, int) and out_bit not in parent:
                    parent[out_bit] = bit
                    frontier.append(out_bit)
    return reached, parent


def path_text(netlist, parent, bit):
    names = []
    while bit is not None:
        name = netlist.name_of(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = parent[bit]
    return " <- ".join(names)


def main():
    parser = argparse.ArgumentParser(description="loads of the asynchronous compute reset")
    parser.add_argument("--design", required=True, help="design description (JSON) with the RTL files")
    parser.add_argument("--cells", required=True, help="black box pin lists of cells and macros")
    parser.add_argument("--work", required=True, help="folder for the netlist and the log")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="elaborate COPY in place of FILE")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            raise SystemExit("RESET REACH FAIL: {} is not among the design's files".format(original))
        files[files.index(original)] = copy
    files.append(args.cells)
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit("RESET REACH FAIL: missing file {}".format(path))

    os.makedirs(args.work, exist_ok=True)
    json_path = os.path.join(args.work, "flat.json")
    elaborate(files, design["top"], json_path, os.path.join(args.work, "elaborate.log"))
    with open(json_path) as handle:
        netlist = Netlist(json.load(handle)["modules"][design["top"]])

    failures = []

    # ASYNCHRONOUS SOURCES
    stages = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in ASYNC_TYPES:
            stages[netlist.register_name(cell_name)] = cell_name
    for name in sorted(set(stages) - set(SYNC_STAGES)):
        failures.append("flip-flop {} has an asynchronous control outside the compute reset synchronizer".format(name))
    for name in SYNC_STAGES:
        if name not in stages:
            failures.append("the synchronizer stage {} is not a flip-flop with an asynchronous control".format(name))
    if RESET_PORT not in netlist.module["ports"]:
        raise SystemExit("RESET REACH FAIL: the top has no port {}".format(RESET_PORT))

    sources = [(RESET_PORT, netlist.module["ports"][RESET_PORT]["bits"])]
    for name in sorted(stages):
        sources.append((name, [bit for bit in netlist.cells[stages[name]]["connections"]["Q"]]))

    # LOADS
    stage_cells = set(stages[name] for name in SYNC_STAGES if name in stages)
    print("source                                 allowed loads  other loads")
    reached_by = {}
    for source, bits in sources:
        reached, parent = trace(netlist, [bit for bit in bits if isinstance(bit, int)])
        reached_by[source] = reached
        allowed = 0
        other = []
        for kind, where, detail, bit in reached:
            if kind == "port":
                text = "output port {}".format(where)
                ok = where in FORCED_PORTS
            else:
                cell = netlist.cells[where]
                register = netlist.register_name(where)
                if not cell["type"].startswith("$"):
                    text = "pin {} of {} {}".format(detail, cell["type"], where)
                    ok = False
                elif cell["type"] in ("$memwr", "$memwr_v2", "$memrd", "$memrd_v2"):
                    text = "pin {} of memory {}".format(detail, cell["parameters"].get("MEMID", where))
                    ok = False
                else:
                    text = "pin {} of register {}".format(detail, register)
                    ok = where in stage_cells or (register == NEXT_FLOP and detail == "D")
            if ok:
                allowed += 1
            else:
                other.append("{} reaches {} through {}".format(source, text, path_text(netlist, parent, bit)))
        other = sorted(set(other))
        print("{:<38} {:>13}  {:>11}".format(source, allowed, len(other)))
        for line in other[:25]:
            failures.append(line)
        if len(other) > 25:
            failures.append("{} reaches {} more loads".format(source, len(other) - 25))

    # LOADS THAT MUST BE THERE
    def reaches(source, kind, where, detail=None):
        for entry in reached_by.get(source, []):
            if entry[0] != kind:
                continue
            if kind == "port" and entry[1] == where:
                return True
            if kind == "cell" and netlist.register_name(entry[1]) == where and entry[2] in detail:
                return True
        return False

    if STAGE_OUTPUT in stages:
        for port in FORCED_PORTS:
            if not reaches(STAGE_OUTPUT, "port", port):
                failures.append("{} does not force the output port {}".format(STAGE_OUTPUT, port))
        if not reaches(STAGE_OUTPUT, "cell", NEXT_FLOP, ("D",)):
            failures.append("{} does not reach the data input of {}".format(STAGE_OUTPUT, NEXT_FLOP))
    for name in SYNC_STAGES:
        if name in stages and not reaches(RESET_PORT, "cell", name, ASYNC_PINS):
            failures.append("{} does not reach the asynchronous control of {}".format(RESET_PORT, name))

    for line in failures:
        print("FAIL: " + line)
    if failures:
        print("RESET REACH FAIL: {} findings".format(len(failures)))
        return 1
    print("RESET REACH PASS: rst_n and the synchronizer reach only the synchronizer, {} and {}".format(
        NEXT_FLOP, ", ".join(FORCED_PORTS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
