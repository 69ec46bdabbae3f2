#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
from stil_text import chains_of  # noqa: E402

TESTER_PORTS = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in", "scan_out"]
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Fault:
    def __init__(self, line_number, site, value, pattern):
        self.line_number = line_number
        self.site = site
        self.value = value
        self.pattern = pattern
        self.force_path = None


def scan_cells(path):
    """Cell names of every chain in file order."""
    return [name for chain in chains_of(pathlib.Path(path).read_text()) for name in chain["cells"]]


def read_faults(path):
    faults = []
    for line_number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[1] not in ("0", "1") or not words[2].isdigit() or "/" not in words[0]:
            raise SystemExit(f"bench_netlist.py: {path}:{line_number}: not '<site> <0|1> <pattern>': {line}")
        faults.append(Fault(line_number, words[0], int(words[1]), int(words[2])))
    return faults


def locate(modules, top, path, what):
    """The module, scope and instance of a cell path (blocks separated by '/')."""
    parts = path.split("/")
    module = modules[top]
    scope = "core"
    for block in parts[:-1]:
        instance = module.instances.get(block)
        if instance is None or instance.cell not in modules:
            raise SystemExit(f"bench_netlist.py: {block} of {what} {path} is no block of {module.name}")
        module = modules[instance.cell]
        scope += "." + netlist.escaped(block)
    instance = module.instances.get(parts[-1])
    if instance is None:
        raise SystemExit(f"bench_netlist.py: no instance {parts[-1]} of {what} {path} in {module.name}")
    return module, scope, instance


def pin_span(text, start, pin):
    """The span of a pin's connection inside the instance statement that starts at start."""
    end = text.index(";", start)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        raise SystemExit(f"bench_netlist.py: pin {pin} not found in '{text[start:start + 80]}'")
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def instance_text(module):
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        if port in TESTER_PORTS:
            select = f"[{width - 1}:0]" if port in ("scan_in", "scan_out") else ""
            connections.append(f"    .{port}({port}{select})")
        elif module.direction[port] == "input":
            connections.append(f"    .{port}({{{width}{{1'bx}}}})")
        else:
            connections.append(f"    .{port}()")
    return f"  {module.name} core (\n" + ",\n".join(connections) + "\n  );"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--faults", help="injection list; without it the fault include holds no fault")
    parser.add_argument("--load-harness", action="store_true", help="feed every SI pin from a load wire")
    parser.add_argument("--out", required=True, help="folder for the includes and netlist copies")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    (out / "netlist").mkdir(parents=True, exist_ok=True)
    modules = {}
    module_file = {}
    for path in args.netlist:
        for name, module in netlist.read_netlist(path).items():
            modules[name] = module
            module_file[name] = path
    if args.top not in modules:
        raise SystemExit(f"bench_netlist.py: no module {args.top} in the netlists")
    directions = netlist.read_cell_directions(args.cells)
    names = scan_cells(args.stil)
    faults = read_faults(args.faults) if args.faults else []

    # SCAN CELLS
    # Each module numbers its own scan cells; the blocks that share a module share the numbers.
    local = {}  # module -> {instance: index}
    cells = []  # (scope, index) per STIL cell
    for name in names:
        module, scope, instance = locate(modules, args.top, name, "scan cell")
        if not instance.cell.startswith("SDFH") or len(instance.pins.get("SI", [])) != 1:
            raise SystemExit(f"bench_netlist.py: {name} is a {instance.cell}, not an SDFH scan cell with SI")
        numbers = local.setdefault(module.name, {})
        index = numbers.setdefault(instance.name, len(numbers))
        cells.append((scope, index))
    scopes = sorted({scope for scope, _ in cells})

    # FAULT SITES
    # The simulator's force on a cell's input port acts on its whole net, so an input pin fault is
    # forced on a wire of its own that only that pin reads. An output pin fault is forced on the net
    # that the pin drives, never on the port, since a force that names a cell's own port slows that
    # port in every instance of the cell about a hundredfold.
    splits = {}  # (module, instance, pin) -> wire
    for fault in faults:
        cell_path, pin = fault.site.rsplit("/", 1)
        module, scope, instance = locate(modules, args.top, cell_path, f"fault at line {fault.line_number}:")
        if instance.cell in modules:
            raise SystemExit(f"bench_netlist.py: line {fault.line_number}: {fault.site} is a pin of a block")
        direction = directions.get(instance.cell, {}).get(pin)
        if direction not in ("input", "output"):
            raise SystemExit(f"bench_netlist.py: line {fault.line_number}: {instance.cell} has no pin {pin}")
        bits = instance.pins.get(pin, [])
        if direction == "output":
            if len(bits) != 1:
                print(f"bench_netlist.py: line {fault.line_number}: output {fault.site} drives no net, so its "
                      f"fault changes nothing")
                continue
            if bits[0].startswith("1'b"):
                raise SystemExit(f"bench_netlist.py: line {fault.line_number}: output {fault.site} on a constant")
            fault.force_path = netlist.reference(scope, bits[0])
            continue
        if len(bits) != 1:
            raise SystemExit(f"bench_netlist.py: line {fault.line_number}: input {fault.site} is not connected")
        key = (module.name, instance.name, pin)
        if key not in splits:
            splits[key] = f"atpg_fault_pin_{len(splits)}"
        fault.force_path = f"{scope}.{splits[key]}"

    # NETLIST COPIES
    # A parallel load forces nothing, since every forced net simulates far slower in every cycle.
    # With the load harness each SI pin reads a load wire that takes the cell's load value while
    # the module's atpg_load is 1 and the pin's own connection otherwise. A pin with a fault reads
    # its fault wire, which reads the load wire where there is one.
    pins = {}  # (module, instance, pin) -> [load index or None, fault wire or None]
    if args.load_harness:
        for module_name, numbers in local.items():
            for instance_name, index in numbers.items():
                pins[(module_name, instance_name, "SI")] = [index, None]
    for key, wire in splits.items():
        pins.setdefault(key, [None, None])[1] = wire
    for path in args.netlist:
        text = pathlib.Path(path).read_text()
        starts = {netlist.plain(match.group(1)): match.start() for match in MODULE.finditer(text)}
        headers = {}
        bounds = sorted((start, name) for name, start in starts.items())
        for begin, module_name in bounds:
            finish = text.index("endmodule", begin)
            for match in INSTANCE.finditer(text, begin, finish):
                headers[(module_name, netlist.plain(match.group(1)))] = match.start()
        edits = []
        added = {}
        for (module_name, instance_name, pin), (load, fault_wire) in pins.items():
            if module_file[module_name] != path:
                continue
            found = headers.get((module_name, instance_name))
            if found is None:
                raise SystemExit(f"bench_netlist.py: instance {instance_name} not found in the text of {module_name}")
            low, high = pin_span(text, found, pin)
            source = text[low:high].strip()
            declarations = added.setdefault(module_name, [])
            if load is not None:
                wire = f"atpg_load_pin_{load}"
                declarations.append(f" wire {wire};\n assign {wire} = atpg_load ? atpg_load_value[{load}] : {source};\n")
                source = wire
            if fault_wire:
                declarations.append(f" wire {fault_wire};\n assign {fault_wire} = {source};\n")
                source = fault_wire
            edits.append((low, high, source))
        for module_name, declarations in added.items():
            numbers = local.get(module_name, {}) if args.load_harness else {}
            if numbers:
                declarations.insert(0, f" logic atpg_load = 1'b0;\n logic atpg_load_value [0:{len(numbers) - 1}];\n")
            finish = text.index("endmodule", starts[module_name])
            edits.append((finish, finish, "".join(declarations)))
        pieces = []
        position = 0
        for low, high, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
            pieces.append(text[position:low])
            pieces.append(replacement)
            position = high
        pieces.append(text[position:])
        text = "".join(pieces)
        header = f"// Generated by tests/atpg/bench_netlist.py from {pathlib.Path(path).name}; not to be edited.\n"
        (out / "netlist" / pathlib.Path(path).name).write_text(header + text)

    # DESIGN INCLUDE
    count = len(names)
    text = [f"// Generated by tests/atpg/bench_netlist.py from {pathlib.Path(args.stil).name} and "
            f"{', '.join(pathlib.Path(path).name for path in args.netlist)}; not to be edited.",
            f"localparam int CELL_COUNT = {count};",
            f"localparam bit LOAD_HARNESS = {int(args.load_harness)};", "",
            "logic si_value [CELL_COUNT];", "logic qn_value [CELL_COUNT];",
            "string cell_name_table [CELL_COUNT];", "",
            instance_text(modules[args.top]), ""]
    text.append("function automatic string cell_name(int position);\n  return cell_name_table[position];\n"
                "endfunction\n")
    text.append("function automatic void fill_cell_names();")
    text.extend(f'  cell_name_table[{index}] = "{name}";' for index, name in enumerate(names))
    text.append("endfunction\n")
    text.append("task automatic set_loads();")
    if args.load_harness:
        text.extend(f"  {scope}.atpg_load_value[{index}] = si_value[{position}];"
                    for position, (scope, index) in enumerate(cells))
        text.extend(f"  {scope}.atpg_load = 1'b1;" for scope in scopes)
    text.append("endtask\n")
    text.append("task automatic release_loads();")
    if args.load_harness:
        text.extend(f"  {scope}.atpg_load = 1'b0;" for scope in scopes)
    text.append("endtask\n")
    text.append("task automatic read_cells();")
    for position, name in enumerate(names):
        _, scope, instance = locate(modules, args.top, name, "scan cell")
        text.append(f"  qn_value[{position}] = {scope}.{netlist.escaped(instance.name)}.QN;")
    text.append("endtask\n")
    (out / "atpg_design.svh").write_text("\n".join(text))

    # FAULT INCLUDE
    lines = ["// Generated by tests/atpg/bench_netlist.py" +
             (f" from {pathlib.Path(args.faults).name}" if args.faults else ", with no injection list") +
             "; not to be edited.", f"localparam int FAULT_COUNT = {len(faults)};", ""]
    lines.append("function automatic string fault_text(int fault);\n  case (fault)")
    lines.extend(f'    {index}: return "{fault.site} {fault.value} {fault.pattern}";' for index, fault in enumerate(faults))
    lines.append('    default: return "";\n  endcase\nendfunction\n')
    lines.append("function automatic int fault_pattern(int fault);\n  case (fault)")
    lines.extend(f"    {index}: return {fault.pattern};" for index, fault in enumerate(faults))
    lines.append("    default: return -1;\n  endcase\nendfunction\n")
    lines.append("task automatic fault_apply(int fault);\n  case (fault)")
    lines.extend(f"    {index}: force {fault.force_path} = 1'b{fault.value};" for index, fault in enumerate(faults)
                 if fault.force_path)
    lines.append("    default: ;\n  endcase\nendtask\n")
    lines.append("task automatic fault_remove(int fault);\n  case (fault)")
    lines.extend(f"    {index}: release {fault.force_path};" for index, fault in enumerate(faults)
                 if fault.force_path)
    lines.append("    default: ;\n  endcase\nendtask\n")
    (out / "atpg_faults.svh").write_text("\n".join(lines))
    print(f"bench_netlist.py: {count} scan cells{', load harness' if args.load_harness else ''}, "
          f"{len(faults)} faults with {len(splits)} input pins split out, written to {out}")


if __name__ == "__main__":
    main()
