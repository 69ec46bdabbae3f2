import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="the top cell that the stream must hold")
parser.add_argument("--def", dest="def_file", required=True, help="the layout whose die the stream must fill")
parser.add_argument("--lef", required=True, help="the level's abstract, whose size must equal the die")
parser.add_argument("--block", action="append", default=[],
                    help="NAME=GDS: a block whose layout the stream must carry, as in its own stream")
parser.add_argument("--allow-empty", default="", help="cells that may be empty, as a regular expression")
args = parser.parse_args()

problems = []


def problem(text):
    problems.append(text)
    print(f"READBACK problem: {text}")


def finish():
    if problems:
        print(f"READBACK gds {args.label} FAIL ({len(problems)} problems)")
        sys.exit(1)
    print(f"READBACK gds {args.label} LOADED")
    sys.exit(0)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        problem(f"{path}: {error}")
        return None
    return layout


# A cell's own shapes by layer and its instances by child and placement. Leaf cells are not compared,
# since a merged stream may hold a shared cell's shapes more than once.
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    instances = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.dcplx_trans))
        instances[key] = instances.get(key, 0) + 1
    return shapes, instances


# DIE AND OUTLINE
die = None
with open(args.def_file) as text:
    units = None
    for line in text:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and units:
            die = db.DBox(*(int(value) / units for value in match.groups()))
            break
if die is None:
    problem(f"no die in {args.def_file}")
size = None
with open(args.lef) as text:
    match = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text.read(), re.M)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
if size is None:
    problem(f"no SIZE in {args.lef}")
if problems:
    finish()

# STREAM
layout = read(args.gds)
if layout is None:
    finish()
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    problem(f"top cells {tops}, not [{args.top}]")
    finish()
top = layout.cell(args.top)
if top.is_empty():
    problem(f"top cell {args.top} is empty")
box = top.dbbox()
if box != die:
    problem(f"bounding box {box} differs from the die {die}")
if abs(box.width() - size[0]) > 1e-6 or abs(box.height() - size[1]) > 1e-6:
    problem(f"bounding box {box.width():.3f} x {box.height():.3f} differs from the LEF's {size[0]} x {size[1]}")
if layout.layers() == 0:
    problem("no layers")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = re.compile(args.allow_empty) if args.allow_empty else None
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if unexpected:
    problem(f"empty cells {unexpected}")
print(f"READBACK gds {args.gds.split('/')[-1]}: top cell {args.top}, {box.width():.3f} x {box.height():.3f} um "
      f"equal to the die and the LEF, {layout.layers()} layers, {layout.cells()} cells, "
      f"empty {empty if empty else 'none'}")

# BLOCKS
# A block's cell in this stream must have the wires and placements that its own stream has.
for entry in args.block:
    name, path = entry.split("=", 1)
    if not layout.has_cell(name):
        problem(f"no cell {name}")
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    own = read(path)
    if own is None:
        continue
    if not own.has_cell(name):
        problem(f"{path} has no cell {name}")
        continue
    here_shapes, here_instances = contents(layout, layout.cell(name))
    there_shapes, there_instances = contents(own, own.cell(name))
    if here_shapes != there_shapes:
        differing = sorted(key for key in set(here_shapes) | set(there_shapes)
                           if here_shapes.get(key) != there_shapes.get(key))
        problem(f"cell {name} differs from {path} in its shapes on layers {differing[:8]}")
    if here_instances != there_instances:
        differing = sum(1 for key in set(here_instances) | set(there_instances)
                        if here_instances.get(key) != there_instances.get(key))
        problem(f"cell {name} differs from {path} in {differing} placements")
    if here_shapes == there_shapes and here_instances == there_instances:
        print(f"READBACK gds {name}: {placed} instances in {args.top}, {sum(here_shapes.values())} shapes and "
              f"{sum(here_instances.values())} placements of its own, as in {path.split('/')[-1]}")

finish()
