import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell", required=True, help="a cell that the stream holds twice")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
if not layout.has_cell(args.cell):
    print(f"spoil: no cell {args.cell} in {args.input}")
    sys.exit(1)
cell = layout.cell(args.cell)

# The first shape that the cell holds more than once is moved by one database unit, so that one
# copy of the cell differs from the other.
target = None
for index in layout.layer_indexes():
    seen = set()
    for shape in cell.shapes(index).each():
        if str(shape) in seen:
            target = (index, shape)
            break
        seen.add(str(shape))
    if target:
        break
if target is None:
    print(f"spoil: {args.cell} holds no shape twice")
    sys.exit(1)

index, shape = target
text = str(shape)
shape.transform(db.Trans(1, 0))
layout.write(args.out)
print(f"spoil: {args.cell}: {text} on layer {layout.get_info(index)} of one copy moved by 1 unit")
