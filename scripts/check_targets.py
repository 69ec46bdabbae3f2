#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# TARGETS
# Figures of the requirements' targets (Begonia-CSC specification, sections Levels and Floorplan).
# Another grade passes its own utilization limit and its hold buffer limit as arguments.
TILE_UTILIZATION_MAX = 62.0
SLVT_SHARE_MAX = 25.0
TOP_CHANNEL_MAX_UM = 10.0
TOP_TILES = 8

TILE = "csc_tile"
MACROS = ("fakeram_256x128", "fakeregfile_64x64", TILE)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Fill and decap cells only fill rows, so neither utilization nor the Vt share counts them.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
# Registers by master, and the spare pool's flip-flops and tie nets (specification, section Spare cells)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
POOL_FLOP = re.compile(r"^spare_g\d+_DFF\d+$")
POOL_TIE_NET = re.compile(r"^spare_g\d+_lo$")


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


# NETLIST
def read_instances(path):
    # Instances of a structural netlist as (master, name). Every statement between the module's ports
    # and endmodule must be a wire, a port declaration, an assign or an instance, so nothing is skipped.
    text = open(path).read()
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise ValueError(f"{path}: more than one module")
    instances = []
    unparsed = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if match:
            instances.append((match.group(1), match.group(2)))
        else:
            unparsed.append(statement[:60])
    if unparsed:
        raise ValueError(f"{path}: {len(unparsed)} statements not parsed, first {unparsed[0]!r}")
    return instances


def check_slvt(level, path, maximum, result):
    try:
        instances = read_instances(path)
    except (OSError, ValueError) as error:
        result.check(f"SLVT share {level}", False, f"cannot read the netlist: {error}")
        return
    cells = [master for master, _ in instances if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    others = sorted({master for master, _ in instances if not STANDARD_CELL.search(master) and master not in MACROS})
    if others:
        result.check(f"SLVT share {level}", False, f"unknown masters in {path}: {others[:5]}")
        return
    if not cells:
        result.check(f"SLVT share {level}", False, f"no standard cells in {path}")
        return
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    macros = len(instances) - len(cells)
    result.check(f"SLVT share {level}", share <= maximum,
                 f"{share:.1f}% ({slvt} of {len(cells)} standard cells, {macros} macros, tiles and fill left out; "
                 f"at most {maximum}%)")


# SPARE FLOPS
# The spare pool's unused flip-flops, found by their clock pin on a pool tie net, are counted apart from the
# registers and must number the pool's unused flops, and no other register may have such a clock.
def register_clocks(path):
    # Register instances of a structural netlist with the net on their clock pin
    text = open(path).read()
    registers = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", text, re.M | re.S):
        if REGISTER.match(match.group(1)):
            clock = re.search(r"\.CLK\(\s*([^()]*?)\s*\)", match.group(3))
            registers[match.group(2)] = clock.group(1) if clock else ""
    return registers


def check_spare_flops(level, path, expected, result):
    try:
        registers = register_clocks(path)
    except OSError as error:
        result.check(f"spare flops {level}", False, f"cannot read the netlist: {error}")
        return
    unused = sorted(name for name, clock in registers.items() if POOL_TIE_NET.match(clock))
    strays = [name for name in unused if not POOL_FLOP.match(name)]
    clocked_pool = sorted(name for name in registers if POOL_FLOP.match(name) and name not in unused)
    result.check(f"spare flops {level}", bool(registers) and len(unused) == expected and not strays and not clocked_pool,
                 f"{len(registers)} registers, {len(unused)} of them the pool's unused flops (clock on a pool tie net; "
                 f"the pool's unused flops {expected}), others on a tie net {strays[:3]}, pool flops clocked "
                 f"{clocked_pool[:3]}")


# TILE UTILIZATION
def check_utilization(def_path, lefs, maximum, result):
    try:
        sizes, _ = check_floorplan.read_lef_sizes(lefs)
        design = check_floorplan.read_def(def_path)
    except (OSError, AttributeError, SystemExit) as error:
        result.check("tile utilization", False, f"cannot read {def_path}: {error}")
        return
    cells = [c for c in design["components"] if not PHYSICAL_ONLY.match(c["master"])]
    missing = sorted({c["master"] for c in cells if c["master"] not in sizes})
    if missing or not cells:
        result.check("tile utilization", False, f"{len(cells)} cells, masters missing from the LEFs: {missing[:5]}")
        return
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    taps = sum(1 for c in cells if c["master"].startswith("TAPCELL"))
    core = check_floorplan.core_area(design["rows"])
    if core <= 0:
        result.check("tile utilization", False, f"no rows in {def_path}")
        return
    utilization = 100.0 * cell_area / core
    result.check("tile utilization", utilization <= maximum,
                 f"{utilization:.2f}% ({cell_area:.1f} um2 of {len(cells)} cells with {taps} taps, "
                 f"core {core:.1f} um2; at most {maximum}%)")


# TOP HOLD BUFFERS
# The hold repair names its buffers hold*, as the flow's stage reports count them.
def check_hold_buffers(path, maximum, result):
    try:
        instances = read_instances(path)
    except (OSError, ValueError) as error:
        result.check("top hold buffers", False, f"cannot read the netlist: {error}")
        return
    cells = [(master, name) for master, name in instances
             if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        result.check("top hold buffers", False, f"no standard cells in {path}")
        return
    hold = [master for master, name in cells if name.startswith("hold")]
    delay_cells = sum(1 for master in hold if master.startswith("HB"))
    result.check("top hold buffers", len(hold) <= maximum,
                 f"{len(hold)} ({delay_cells} hold-delay cells) of {len(cells)} standard cells; at most {maximum}")


# TOP CHANNELS
def check_channels(def_path, tile_lef, maximum, result):
    try:
        sizes, _ = check_floorplan.read_lef_sizes([tile_lef])
        design = check_floorplan.read_def(def_path)
    except (OSError, AttributeError, SystemExit) as error:
        result.check("top channels", False, f"cannot read {def_path}: {error}")
        return
    if TILE not in sizes:
        result.check("top channels", False, f"no {TILE} size in {tile_lef}")
        return
    width = sizes[TILE][0]
    tiles = [c for c in design["components"] if c["master"] == TILE and c["x"] is not None]
    if len(tiles) != TOP_TILES:
        result.check("top channels", False, f"{len(tiles)} placed tiles in {def_path}, not {TOP_TILES}")
        return
    rows = {}
    for tile in tiles:
        rows.setdefault(tile["y"], []).append(tile)
    gaps = []
    for y, row in sorted(rows.items()):
        row.sort(key=lambda c: c["x"])
        gaps += [(b["x"] - (a["x"] + width), a["name"], b["name"]) for a, b in zip(row, row[1:])]
    if len(gaps) != TOP_TILES - len(rows) or len(rows) != 2:
        result.check("top channels", False, f"tiles stand in {len(rows)} rows, not 2")
        return
    widest = max(gaps)
    narrowest = min(gaps)
    result.check("top channels", narrowest[0] >= 0 and widest[0] <= maximum,
                 f"{len(gaps)} channels from {narrowest[0]:.3f} to {widest[0]:.3f} um, widest between "
                 f"{widest[1]} and {widest[2]} (at most {maximum} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its outline")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--max-utilization", type=float, default=TILE_UTILIZATION_MAX)
    parser.add_argument("--max-slvt", type=float, default=SLVT_SHARE_MAX)
    parser.add_argument("--max-channel", type=float, default=TOP_CHANNEL_MAX_UM)
    parser.add_argument("--max-hold-buffers", type=int, help="checked only where a grade sets it")
    parser.add_argument("--tile-spare-flops", type=int, required=True, help="the pool's unused flops in the tile")
    parser.add_argument("--top-spare-flops", type=int, required=True, help="the pool's unused flops at the top")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef")))
    result = Result()
    if not lefs:
        result.check("kit LEFs", False, f"no LEF in {platform}")
    check_utilization(args.tile_def, lefs, args.max_utilization, result)
    check_slvt("tile", args.tile_netlist, args.max_slvt, result)
    check_slvt("top", args.top_netlist, args.max_slvt, result)
    check_channels(args.top_def, args.tile_lef, args.max_channel, result)
    check_spare_flops("tile", args.tile_netlist, args.tile_spare_flops, result)
    check_spare_flops("top", args.top_netlist, args.top_spare_flops, result)
    if args.max_hold_buffers is not None:
        check_hold_buffers(args.top_netlist, args.max_hold_buffers, result)
    print(f"targets: {result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
