import argparse
import math
import os
import re
import struct
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True, help="the merged stream")
parser.add_argument("--top", required=True, help="the top cell that the stream must hold")
parser.add_argument("--out", help="the stream to write, with every cell defined once")
parser.add_argument("--check", action="store_true", help="only report cells that are defined more than once")
parser.add_argument("--library", action="append", required=True,
                    help="a cell library's stream: its cells are the standard cells")
parser.add_argument("--block", action="append", default=[],
                    help="the stream of a block that the merge read: its cells are held to their definition there")
args = parser.parse_args()
if bool(args.out) == args.check:
    parser.error("give either --out or --check")

label = "GDS CELLS CHECK" if args.check else "GDS SINGLE CELLS"


def plural(count, what="cells"):
    return f"{count} {what[:-1] if count == 1 else what}"


def fail(text):
    print(f"{label} FAIL: {text}")
    sys.exit(1)


# STRUCTURES IN THE STREAM
# A stream may define a structure name twice, which the layout reader refuses, so the names are
# counted from the records themselves. Record 0x0606 is STRNAME and 0x0400 ENDLIB.
def structure_names(path):
    names = []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            fail(f"{path}: record of length {length} at byte {position}")
        if record == 0x0606:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii"))
        if record == 0x0400:
            return names
        position += length
    fail(f"{path}: the stream ends without ENDLIB")


def read(path):
    if not os.path.isfile(path):
        fail(f"no stream {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path}: {error}")
    return layout


# CONTENTS
# A cell's contents as a count of each shape (by layer, kind, geometry, text attributes and
# properties) and of each instance (by child, placement, array and properties). Two definitions of
# one cell are equal when their counts are.
def shape_key(layout, index, shape):
    key = [str(layout.get_info(index)), str(shape)]
    if shape.is_text():
        text = shape.text
        key += [text.size, text.font, str(text.halign), str(text.valign)]
    if shape.prop_id:
        key.append(str(sorted(layout.properties(shape.prop_id))))
    return tuple(key)


def instance_key(layout, instance):
    key = [instance.cell.name, str(instance.dcplx_trans)]
    if instance.is_regular_array():
        key += [str(instance.da), str(instance.db), instance.na, instance.nb]
    if instance.prop_id:
        key.append(str(sorted(layout.properties(instance.prop_id))))
    return tuple(key)


def contents(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            counts[("shape",) + shape_key(layout, index, shape)] += 1
    for instance in cell.each_inst():
        counts[("instance",) + instance_key(layout, instance)] += 1
    return counts


# The number of equal definitions that a cell's contents hold. A cell of a reference stream holds
# k when every shape and instance occurs k times as often as there, and None when its contents are
# no whole multiple of that definition. Another cell holds the greatest common divisor of its
# counts, since the kit's cells, some of which draw a shape twice, are all in the reference.
def copies(counts, reference):
    if not counts:
        return 1 if not reference else None
    if reference is None:
        return math.gcd(*counts.values())
    if set(counts) != set(reference):
        return None
    first = next(iter(counts))
    if counts[first] % reference[first]:
        return None
    multiple = counts[first] // reference[first]
    if any(counts[key] != multiple * reference[key] for key in counts):
        return None
    return multiple


# REFERENCES
# Each reference stream is read on its own, so that the reader merges nothing between them. A cell
# that two of them hold, such as a kit cell inside the block's stream, must be the same in both.
references = {}
standard = set()
for path in args.library + args.block:
    reference = read(path)
    for cell in reference.each_cell():
        if cell.is_ghost_cell():
            continue
        counts = contents(reference, cell)
        if cell.name in references and references[cell.name] != counts:
            fail(f"cell {cell.name} differs between the reference streams")
        references[cell.name] = counts
        if path in args.library:
            standard.add(cell.name)
print(f"references: {len(standard)} standard cells in {plural(len(args.library), 'library streams')}, "
      f"{len(references) - len(standard)} more cells in {plural(len(args.block), 'block streams')}")

# STREAM
if not os.path.isfile(args.input):
    fail(f"no stream {args.input}")
written = Counter(structure_names(args.input))
twice = sorted(name for name, count in written.items() if count > 1)
if twice:
    for name in twice:
        print(f"defined {written[name]} times: {name}, as structures of the same name")
    fail(f"{plural(len(twice), 'structures')} written more than once in {args.input}, which the reader refuses")

layout = read(args.input)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops}, not [{args.top}]")
top = layout.cell(args.top)
box = top.bbox()
cell_count = sum(1 for _ in layout.each_cell())
print(f"{args.input}: {len(written)} structures, {cell_count} cells, top {args.top}, "
      f"bounding box {top.dbbox()}")


def kind(name):
    return "standard cell" if name in standard else "cell"


# COPIES
# The reader adds a structure to the cell of the same name that it already holds, so the flow's
# merge of the tile's stream, which carries its own copies of the kit's cells and of the vias,
# leaves each such cell with every shape twice. A reader set to rename gives the copy a name with a
# suffix ($1), which is then a second cell of the same definition. Cells are taken from the bottom
# up, so the children of a copy are single before the copy is compared.
variant_name = re.compile(r"^(.*)\$(\d+)$")
inside = []
variants = []
differing = []
standard_seen = 0
for index in layout.each_cell_bottom_up():
    cell = layout.cell(index)
    if index == top.cell_index() or cell.is_ghost_cell():
        continue
    match = variant_name.match(cell.name)
    if match and layout.has_cell(match.group(1)):
        variants.append((cell.name, match.group(1)))
        continue
    counts = contents(layout, cell)
    standard_seen += cell.name in standard
    multiple = copies(counts, references.get(cell.name))
    if multiple is None:
        differing.append(cell.name)
        print(f"differs from its reference: {kind(cell.name)} {cell.name}")
    elif multiple > 1:
        inside.append((cell.name, multiple, counts))
if args.library and not standard_seen:
    fail(f"no standard cell of the libraries in {args.input}")

for name, multiple, counts in inside:
    print(f"defined {multiple} times: {kind(name)} {name}, each of its {sum(counts.values()) // multiple} "
          f"shapes and instances {multiple} times")
for name, base in variants:
    print(f"defined twice: {kind(base)} {base}, and again as {name}")
if differing:
    fail(f"copies that differ from the references' definition in {plural(len(differing))}")

several = len(inside) + len({base for _, base in variants})
standard_several = sum(1 for name, _, _ in inside if name in standard) + \
    len({base for _, base in variants if base in standard})

if args.check:
    if several:
        fail(f"{plural(several)} of {cell_count} defined more than once in {args.input} "
             f"({plural(standard_several, 'standard cells')}, {plural(several - standard_several, 'other cells')})")
    print(f"{label} PASS: each of {cell_count} cells is defined once ({standard_seen} standard cells)")
    sys.exit(0)

# ONE DEFINITION
# A cell that holds k copies keeps each shape and instance once per k. The counts prove the copies
# equal: two copies that differed would leave a count that k does not divide, or one that is no
# multiple of the reference's.
for name, multiple, counts in inside:
    cell = layout.cell(name)
    keep = Counter({key: count // multiple for key, count in counts.items()})
    holder = layout.create_cell(f"{name}__single")
    seen = Counter()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            key = ("shape",) + shape_key(layout, index, shape)
            seen[key] += 1
            if seen[key] <= keep[key]:
                holder.shapes(index).insert(shape)
        cell.shapes(index).clear()
        cell.shapes(index).insert(holder.shapes(index))
    instances = []
    for instance in cell.each_inst():
        key = ("instance",) + instance_key(layout, instance)
        seen[key] += 1
        if seen[key] <= keep[key]:
            instances.append((instance.cell_inst.dup(), instance.prop_id))
    cell.clear_insts()
    for array, prop_id in instances:
        if prop_id:
            cell.insert(array, prop_id)
        else:
            cell.insert(array)
    layout.delete_cell(holder.cell_index())

# A renamed copy must equal the cell whose name it carries. Its instances then point to that cell,
# and the copy is deleted.
for name, base in variants:
    copy = layout.cell(name)
    single = layout.cell(base)
    if contents(layout, copy) != contents(layout, single):
        fail(f"{kind(base)} {name} differs from {base}")
    for parent_index in list(copy.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == copy.cell_index():
                instance.cell_index = single.cell_index()
    if copy.parent_cells():
        fail(f"{name} is still placed after its instances were moved to {base}")
    layout.delete_cell(copy.cell_index())

# RESULT
# Every cell is taken again: each must now hold one definition, the top must be the only top cell,
# and its bounding box must be unchanged.
for index in layout.each_cell_bottom_up():
    cell = layout.cell(index)
    if index == top.cell_index() or cell.is_ghost_cell():
        continue
    match = variant_name.match(cell.name)
    if match and layout.has_cell(match.group(1)):
        fail(f"{cell.name} is left as a second definition")
    multiple = copies(contents(layout, cell), references.get(cell.name))
    if multiple != 1:
        fail(f"{cell.name} holds {multiple} definitions after the merge")
if [cell.name for cell in layout.top_cells()] != [args.top]:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]} after the merge")
if top.bbox() != box:
    fail(f"bounding box {top.dbbox()} after the merge, {db.CplxTrans(layout.dbu) * box} before")

# The temporary name keeps the extension, which gives the writer its format.
stem, extension = os.path.splitext(args.out)
temporary = f"{stem}.tmp{extension}"
layout.write(temporary)
os.replace(temporary, args.out)
print(f"{args.out}: {sum(1 for _ in layout.each_cell())} cells, bounding box {top.dbbox()} unchanged")
print(f"{label} PASS: merged {plural(several)} ({plural(standard_several, 'standard cells')}, "
      f"{plural(several - standard_several, 'other cells')}), each copy equal to its one definition")
