#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS
# Figures of the specification (Begonia-CSC specification, sections Levels and Floorplan).
TILE_UTILIZATION_MAX = 62.0
TILE_ASPECT = 1.5
TILE_ASPECT_TOLERANCE = 0.02
TILE_PIN_LAYER = "M5"
TILE_SUPPLY_LAYER = "M6"
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_NORTH_LAYER = "M7"
TOP_CHANNEL_MAX_UM = 10.0
TOP_TILES = 8
TOP_RAMS = 12
TOP_REGFILES = 4

WEST_PORTS = ("job_", "res_", "scan_", "test_mode")
EAST_PORTS = ("fill_",)
NORTH_PORTS = ("h", "clk", "rst_n")
SUPPLY_NETS = ("VDD", "VSS")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        print(f"{word}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP  {name}: {reason}")
        self.skipped += 1


# LEF
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[name] = kind.group(1)
    return sizes, classes


# DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components.append({
            "name": head[1],
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / units for v in halo.groups()) if halo else None,
        })
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({
            "name": name,
            "layers": layers,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "supply": "USE POWER" in entry or "USE GROUND" in entry,
        })
    blockages = len(re.findall(r"^\s*- PLACEMENT", text, re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "placement_blockages": blockages}


def flow_setting(config, name):
    text = open(config).read()
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    return match.group(1) if match else None


def edge_of(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    if pin["y"] is not None and abs(pin["y"] - y0) <= tolerance:
        return "south"
    if pin["y"] is not None and abs(pin["y"] - y1) <= tolerance:
        return "north"
    if pin["x"] is not None and abs(pin["x"] - x0) <= tolerance:
        return "west"
    if pin["x"] is not None and abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


def core_area(rows):
    if not rows:
        return 0.0
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])})
    row_height = heights[0] if heights else 0.27
    return sum((x1 - x0) * row_height for x0, _, x1 in rows)


# TILE
def check_tile(design, sizes, classes, config, result):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    result.check("outline", abs(aspect - TILE_ASPECT) <= TILE_ASPECT_TOLERANCE * TILE_ASPECT,
                 f"die {width:.3f} x {height:.3f} um, height over width {aspect:.3f} (target {TILE_ASPECT})")

    signal = [p for p in design["pins"] if not p["supply"]]
    wrong_edge = [p["name"] for p in signal if edge_of(p, design["die"]) != "south"]
    result.check("pin sides", bool(signal) and not wrong_edge,
                 f"{len(signal)} signal pins, {len(wrong_edge)} off the south edge {wrong_edge[:5]}")
    wrong_layer = [p["name"] for p in signal if set(p["layers"]) != {TILE_PIN_LAYER}]
    result.check("pin layers", bool(signal) and not wrong_layer,
                 f"{len(wrong_layer)} signal pins not on {TILE_PIN_LAYER} {wrong_layer[:5]}")
    supply = [p for p in design["pins"] if p["supply"]]
    wrong_supply = [p["name"] for p in supply if set(p["layers"]) != {TILE_SUPPLY_LAYER}]
    result.check("supply pins", {p["name"] for p in supply} == set(SUPPLY_NETS) and not wrong_supply,
                 f"{sorted(p['name'] for p in supply)} on {sorted({l for p in supply for l in p['layers']})}")

    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if missing:
        result.check("cell sizes", False, f"masters missing from the LEFs: {missing[:5]}")
        return
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    result.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    macros = [c for c in design["components"] if classes.get(c["master"]) == "BLOCK"]
    result.check("macros", not macros, f"{len(macros)} macros in a logic-only tile")
    result.skip("keep-outs", "the tile holds no macro, so it has no keep-out")

    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                    if not re.match(r"(FILLER|DECAP)", c["master"]))
    area = core_area(design["rows"])
    utilization = 100.0 * cell_area / area
    result.check("utilization", 0 < utilization <= TILE_UTILIZATION_MAX,
                 f"{utilization:.1f}% of a {area:.1f} um2 core at placement (final target {TILE_UTILIZATION_MAX}%)")

    flops = [c for c in design["components"] if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", c["master"])]
    plain = [c["name"] for c in flops if not c["master"].startswith("SDF")]
    result.check("scan flops", bool(flops) and not plain,
                 f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    result.skip("chains", "chains are stitched after the first global placement, in the next stage of the flow")

    top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
    result.check("routing layers", top_layer == TILE_TOP_LAYER,
                 f"MAX_ROUTING_LAYER {top_layer} (target {TILE_TOP_LAYER})")


# TOP
def check_top(design, sizes, classes, config, result):
    components = design["components"]
    tiles = [c for c in components if c["master"] == "csc_tile"]
    rams = [c for c in components if c["master"] == "fakeram_256x128"]
    regfiles = [c for c in components if c["master"] == "fakeregfile_64x64"]
    result.check("macro count", len(tiles) == TOP_TILES and len(rams) == TOP_RAMS and len(regfiles) == TOP_REGFILES,
                 f"{len(tiles)} tiles, {len(rams)} RAMs, {len(regfiles)} register files")
    unplaced = [c["name"] for c in tiles + rams + regfiles if c["status"] not in ("FIXED", "PLACED")]
    result.check("macros placed", not unplaced, f"{len(unplaced)} macros not placed {unplaced[:3]}")
    if unplaced or not tiles:
        return

    middle = (design["die"][1] + design["die"][3]) / 2
    north = sorted((c for c in tiles if c["y"] > middle), key=lambda c: c["x"])
    south = sorted((c for c in tiles if c["y"] <= middle), key=lambda c: c["x"])
    orient_ok = len(north) == 4 and len(south) == 4 and all(c["orient"] == "N" for c in north) \
        and all(c["orient"] == "FS" for c in south)
    result.check("tile orientation", orient_ok,
                 f"north {[c['orient'] for c in north]}, south {[c['orient'] for c in south]} (targets N and FS)")

    tile_width = sizes["csc_tile"][0]
    gaps = [b["x"] - (a["x"] + tile_width) for row in (north, south) for a, b in zip(row, row[1:])]
    result.check("channels", bool(gaps) and max(gaps) <= TOP_CHANNEL_MAX_UM and min(gaps) >= 0,
                 f"channels between tiles {min(gaps):.2f} to {max(gaps):.2f} um (at most {TOP_CHANNEL_MAX_UM})")

    ram_orients = sorted(c["orient"] for c in rams)
    mirrored = ram_orients.count("N") == ram_orients.count("FN") == TOP_RAMS // 2 \
        or ram_orients.count("FS") == ram_orients.count("S") == TOP_RAMS // 2
    result.check("RAM pairs", mirrored, f"RAM orientations {ram_orients} (mirrored pairs)")
    kept = [c["name"] for c in rams + regfiles if c["halo"] is None]
    if design["placement_blockages"] == 0:
        result.check("keep-outs", not kept, f"{len(kept)} memories without a halo {kept[:3]}")
    else:
        result.check("keep-outs", True, f"{design['placement_blockages']} placement blockages, "
                     f"{TOP_RAMS + TOP_REGFILES - len(kept)} halos")

    sides = {"west": WEST_PORTS, "east": EAST_PORTS, "north": NORTH_PORTS}
    wrong = []
    for pin in design["pins"]:
        if pin["supply"]:
            continue
        side = edge_of(pin, design["die"])
        for target, prefixes in sides.items():
            if pin["name"].startswith(prefixes):
                if side != target:
                    wrong.append(f"{pin['name']} on {side}")
                break
    result.check("pin sides", not wrong, f"{len(wrong)} pins off their edge {wrong[:5]}")
    north_layers = [p["name"] for p in design["pins"] if not p["supply"] and edge_of(p, design["die"]) == "north"
                    and set(p["layers"]) != {TOP_NORTH_LAYER}]
    result.check("north pin layer", not north_layers, f"{len(north_layers)} north pins not on {TOP_NORTH_LAYER}")

    top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
    result.check("routing layers", top_layer == TOP_TOP_LAYER,
                 f"MAX_ROUTING_LAYER {top_layer} (target {TOP_TOP_LAYER})")
    result.skip("chains", "chains are stitched after the first global placement, in the next stage of the flow")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    result = Result()
    if args.level == "tile":
        check_tile(design, sizes, classes, args.config, result)
    else:
        check_top(design, sizes, classes, args.config, result)
    print(f"floorplan: {result.passed} passed, {result.failed} failed, {result.skipped} skipped")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
