#!/usr/bin/env python3
"""Checks a level's spare cell pool in its final DEF, netlist and scan chain report, beside the
database check flow/common/spare_check.tcl (Begonia-CSC specification, section Spare cells)."""

import argparse
import glob
import os
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_([A-Z]+)(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_lo$")
GROUP_SIZE = 13


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# GRID
def read_grid(path):
    groups = []
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        groups.append(f"{int(fields[0]):02d}")
    if not groups:
        raise ValueError(f"{path}: no group")
    return groups


# LEF
# Signal pins of every cell by direction, and the layers of every via.
def read_lef(paths):
    pins = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            cell = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                cell[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            pins[match.group(1)] = cell
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    return pins, vias


# DEF
def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    components = {}
    for entry in def_section(text, "COMPONENTS", path).split(";"):
        head = entry.split()
        if len(head) < 3 or head[0] != "-" or not head[1].startswith("spare_"):
            continue
        status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", entry)
        components[head[1]] = (head[2], status.group(1) if status else "UNPLACED")

    # Layers of each tie net's wires and vias. DEF vias give their layers by rule or by shapes.
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            head = entry.split()
            if len(head) < 2 or head[0] != "-":
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            vias[head[1]] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", entry))
    ties = {}
    for entry in def_section(text, "NETS", path).split(";"):
        head = entry.split()
        if len(head) < 2 or head[0] != "-" or not TIE_NET.match(head[1]):
            continue
        routed = re.search(r"\+ ROUTED (.*?)(?=\+ (?!ROUTED|NEW)[A-Z]+|\Z)", entry, re.S)
        wires = []
        if routed:
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                tokens = re.sub(r"\([^)]*\)", " ", segment).split()
                if not tokens:
                    continue
                layer, rest = tokens[0], tokens[1:]
                words = []
                skip = False
                for token in rest:
                    if skip:
                        skip = False
                    elif token in ("MASK", "STYLE", "TAPERRULE"):
                        skip = True
                    elif token not in ("RECT", "VIRTUAL", "TAPER"):
                        words.append(token)
                wires.append((layer, words))
        ties[head[1]] = wires
    return components, vias, ties


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body or len(re.findall(r"^module\s", text, re.M)) != 1:
        raise ValueError(f"{path}: not one module")
    instances = {}
    net_pins = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        port = re.match(r"(output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", statement)
        if port:
            # A port counts as a load of its net, whatever bit of it the net is
            net_pins[f"port {port.group(2)}"] = 1
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement {statement[:60]!r}")
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
        for net in connections.values():
            if net:
                net_pins[net] = net_pins.get(net, 0) + 1
        instances[match.group(2)] = (match.group(1), connections)
    return instances, net_pins


def net_loaded(net, net_pins):
    """Whether a driven net reaches another pin or a port of the module."""
    base = re.sub(r"\[\d+\]$", "", net.split()[0])
    return net_pins.get(net, 0) > 1 or f"port {net}" in net_pins or f"port {base}" in net_pins


# USED SPARES
# A change's list: one spare a line, '#' starting a comment.
def read_used(path):
    names = []
    faults = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1 or not SPARE.match(text):
            faults.append(f"line {number} {line.strip()!r} names no spare")
        elif text in names:
            faults.append(f"line {number}: {text} listed again")
        else:
            names.append(text)
    return names, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report: chain and flop a line")
    parser.add_argument("--grid", required=True)
    parser.add_argument("--tie-layers", default="M1 V1 M2 V2 M3", help="layers that tie wires and vias may use")
    parser.add_argument("--used", help="a change's list of the spares that it uses; the others are checked as the pool")
    args = parser.parse_args()

    result = Result()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7*.lef")))
    try:
        groups = read_grid(args.grid)
        if not lefs:
            raise ValueError(f"no LEF in {platform}")
        cell_pins, lef_vias = read_lef(lefs)
        components, def_vias, ties = read_def(args.def_path)
        instances, net_pins = read_netlist(args.netlist)
        chain_lines = open(args.chains).read().splitlines()
        used, list_faults = read_used(args.used) if args.used else ([], [])
    except (OSError, ValueError) as error:
        result.check("inputs", False, str(error))
        print(f"spare check: {result.passed} passed, {result.failed} failed")
        return 1

    # GROUPS
    # The DEF and the netlist hold the same pool, 13 cells in each group of the grid.
    in_def = sorted(components)
    in_netlist = sorted(name for name in instances if name.startswith("spare_"))
    odd = [name for name in in_def + in_netlist if not SPARE.match(name)]
    found = sorted({SPARE.match(name).group(1) for name in in_def if SPARE.match(name)})
    sizes = {}
    for name in in_def:
        if SPARE.match(name):
            sizes[SPARE.match(name).group(1)] = sizes.get(SPARE.match(name).group(1), 0) + 1
    short = sorted(group for group, size in sizes.items() if size != GROUP_SIZE)
    result.check("groups", found == sorted(groups) and not odd and in_def == in_netlist and not short,
                 f"{len(found)} groups and {len(in_def)} cells in the DEF, {len(in_netlist)} in the netlist, "
                 f"{len(groups)} grid points; missing {sorted(set(groups) - set(found))}, groups not of "
                 f"{GROUP_SIZE} cells {short[:5]}, names of no group {odd[:3]}, in one file only "
                 f"{sorted(set(in_def) ^ set(in_netlist))[:3]}")
    fixed = [f"{name} {status}" for name, (_, status) in sorted(components.items()) if status != "FIXED"]
    result.check("fixed", bool(components) and not fixed, f"{len(fixed)} spares not FIXED in the DEF {fixed[:5]}")
    if args.used:
        unknown = [name for name in used if name not in in_def or name not in instances]
        result.check("used list", not list_faults and not unknown,
                     f"{len(used)} spares listed in {args.used}; {len(list_faults)} faults {list_faults[:4]}, "
                     f"not in the layout {unknown[:4]}")

    # NETLIST CONNECTIONS
    # Every input pin of the master on the group's tie net, every output unloaded (no net, or a net
    # with no other pin), and the tie-low output on the tie net, which no other cell reaches.
    off_tie = []
    loaded = []
    strayed = []
    for name in in_netlist:
        spare = SPARE.match(name)
        if not spare or name in used:
            continue
        faults = len(off_tie) + len(loaded)
        master, connections = instances[name]
        tie = f"spare_g{spare.group(1)}_lo"
        pins = cell_pins.get(master)
        if pins is None:
            off_tie.append(f"{name}: no LEF cell {master}")
            continue
        for pin, direction in sorted(pins.items()):
            net = connections.get(pin, "")
            if direction == "INPUT" and net != tie:
                off_tie.append(f"{name}/{pin} on {net or 'nothing'}")
            elif direction == "OUTPUT" and spare.group(2) == "TIELO" and net != tie:
                loaded.append(f"{name}/{pin} drives {net or 'nothing'}, not {tie}")
            elif direction == "OUTPUT" and spare.group(2) != "TIELO" and net and net_pins.get(net, 0) > 1:
                loaded.append(f"{name}/{pin} on {net}")
        for pin in connections:
            if pin not in pins:
                off_tie.append(f"{name}/{pin} is no pin of {master}")
        if len(off_tie) + len(loaded) > faults:
            strayed.append(name)
    strangers = sorted(f"{name} on {net}" for name, (_, connections) in instances.items()
                       for net in connections.values()
                       if TIE_NET.match(net) and not (SPARE.match(name) and
                                                      SPARE.match(name).group(1) == TIE_NET.match(net).group(1)))
    result.check("inputs on tie nets", bool(in_netlist) and not off_tie and not strangers,
                 f"{len(off_tie)} spare inputs off their group's tie net {off_tie[:4]}, "
                 f"{len(strangers)} other cells on tie nets {strangers[:3]}")
    result.check("outputs unloaded", bool(in_netlist) and not loaded,
                 f"{len(loaded)} spare outputs loaded or tie-low outputs off their net {loaded[:4]}")

    # SPARES IN USE
    # A listed spare has every input connected and none on a pool tie net, and its output drives a
    # load; a listed flip-flop is on a scan chain. An unlisted spare that left the pool's state is a
    # used spare missing from the list.
    chained_names = {line.split()[1].replace("\\", "") for line in chain_lines if re.match(r"^\d+ \S+$", line)}
    if args.used:
        faults = []
        for name in used:
            if name not in instances:
                continue
            master, connections = instances[name]
            pins = cell_pins.get(master)
            if pins is None:
                faults.append(f"{name}: no LEF cell {master}")
                continue
            outputs = 0
            for pin, direction in sorted(pins.items()):
                net = connections.get(pin, "")
                if direction == "INPUT" and not net:
                    faults.append(f"{name}/{pin} unconnected")
                elif direction == "INPUT" and TIE_NET.match(net):
                    faults.append(f"{name}/{pin} on tie net {net}")
                elif direction == "OUTPUT" and net and TIE_NET.match(net):
                    faults.append(f"{name}/{pin} drives tie net {net}")
                elif direction == "OUTPUT" and net and net_loaded(net, net_pins):
                    outputs += 1
            if not outputs:
                faults.append(f"{name} drives no load")
            if SPARE.match(name).group(2) == "DFF" and name not in chained_names:
                faults.append(f"{name} on no scan chain")
        result.check("used spares", not faults,
                     f"{len(used)} listed spares off the tie nets and loaded; {len(faults)} faults {faults[:4]}")
        result.check("unlisted used spares", not strayed,
                     f"{len(strayed)} spares off the pool's state but not in the list {strayed[:4]}")

    # TIE WIRES
    # Every wire and via of the tie nets on the allowed layers.
    allowed = set(args.tie_layers.split())
    used = {}
    wrong = []
    unrouted = sorted(f"spare_g{group}_lo" for group in found if not ties.get(f"spare_g{group}_lo"))
    for net, wires in sorted(ties.items()):
        for layer, words in wires:
            used[layer] = used.get(layer, 0) + 1
            if layer not in allowed:
                wrong.append(f"{net} {layer}")
            for via in words:
                layers = def_vias.get(via, lef_vias.get(via))
                if layers is None:
                    wrong.append(f"{net} unknown via {via}")
                    continue
                used[via] = used.get(via, 0) + 1
                if not layers <= allowed:
                    wrong.append(f"{net} {via}")
    nets_wrong = sorted({entry.split()[0] for entry in wrong})
    result.check("tie layers", bool(ties) and not wrong and not unrouted,
                 f"{len(ties)} tie nets, wire segments and vias {dict(sorted(used.items()))}; {len(nets_wrong)} nets "
                 f"off {'/'.join(sorted(allowed))} {nets_wrong[:30]}, unrouted {unrouted[:3]}")

    # SCAN CHAINS
    unparsed = [line for line in chain_lines if not re.match(r"^\d+ \S+$", line)]
    chained = [line.split()[1] for line in chain_lines if re.match(r"^\d+ \S+$", line)]
    on_chains = [flop for flop in chained if flop.replace("\\", "").startswith("spare_")
                 and flop.replace("\\", "") not in used]
    result.check("scan chains", bool(chained) and not unparsed and not on_chains,
                 f"{len(chained)} flops on chains, {len(on_chains)} spares among them {on_chains[:3]}, "
                 f"{len(unparsed)} unparsed lines {unparsed[:2]}")

    print(f"spare check: {result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
