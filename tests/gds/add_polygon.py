"""Copies a stream with one small square added to its top cell, where the layer has no shape yet."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="LAYER/DATATYPE of the square")
parser.add_argument("--inside", help="a cell: the square goes inside its first instance in the top cell, "
                                     "else inside the top cell's box, away from its blocks and macros")
parser.add_argument("--size-um", type=float, default=0.2)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    print(f"add polygon: no cell {args.top} in {args.input}")
    sys.exit(1)
layer, datatype = (int(value) for value in args.layer.split("/"))
index = layout.layer(layer, datatype)
size = int(round(args.size_um / layout.dbu))

# The area to search: one instance of the cell, or the top cell outside its blocks and macros
# (instances of more than a hundredth of its area)
instances = [inst.bbox() for inst in top.each_inst() if args.inside and inst.cell.name == args.inside]
if args.inside and not instances:
    print(f"add polygon: no instance of {args.inside} in {args.top}")
    sys.exit(1)
area = instances[0] if instances else top.bbox()
keep_out = db.Region()
if not args.inside:
    for inst in top.each_inst():
        if inst.cell.name != args.top and inst.bbox().width() * inst.bbox().height() > area.area() / 100:
            keep_out.insert(inst.bbox())

# The first free spot on a grid from the area's centre outwards, so that the square shows in a
# comparison of merged layers.
centre = area.center()
placed = None
for step in range(0, 400):
    for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
        x = centre.x + dx * 2 * size
        y = centre.y + dy * 2 * size
        box = db.Box(x, y, x + size, y + size)
        if not area.contains(box.p1) or not area.contains(box.p2) or not (keep_out & db.Region(box)).is_empty():
            continue
        if db.Region(top.begin_shapes_rec_touching(index, box.enlarged(size, size))).is_empty():
            placed = box
            break
    if placed:
        break
if placed is None:
    print(f"add polygon: no free spot on {args.layer} near {centre}")
    sys.exit(1)

top.shapes(index).insert(placed)
layout.write(args.out)
print(f"add polygon: {args.layer} square {placed.to_dtype(layout.dbu)} um added to {args.top}"
      + (f" inside {args.inside}" if args.inside else ""))
