"""XOR of two GDS streams of one layout, layer by layer, in KLayout's deep mode.

Every layer must be equal, or with --metal only the listed layers may differ (a metal-only change),
and --added-out writes the polygons that only the built stream holds, layer by layer, to a stream
of their own (the new wiring of a change). The metal layers that differ are listed as the change's
masks, with their differing polygons and the area added and removed. With --tile-cell, the area of
every instance of that cell in the top cell must not differ on any layer, and both streams must
place the same instances, --tile-count of them. --report writes the lines to a file as well.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--built', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--metal', default='',
                        help='GDS layer numbers that may differ, comma-separated (all their datatypes), '
                             'each optionally with its name (20:M2)')
    parser.add_argument('--added-out', help='stream for the polygons that only the built stream holds')
    parser.add_argument('--tile-cell', help='a cell whose instances in the top cell must not differ')
    parser.add_argument('--tile-count', type=int, help='the number of instances of --tile-cell')
    parser.add_argument('--report', help='a file for the lines printed')
    args = parser.parse_args()
    metal = {}
    for item in args.metal.split(','):
        if item.strip():
            number, _, name = item.strip().partition(':')
            metal[int(number)] = name or number
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    def verdict(status):
        if args.report:
            with open(args.report, 'w') as stream:
                stream.write('\n'.join(lines) + '\n')
        return status

    layouts = []
    for path in (args.built, args.reference):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    built, reference = layouts

    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        say(f'XOR {args.top} FAIL: no cell {args.top} in both streams')
        return verdict(1)

    # Tile instances: their boxes in the top cell, the same in both streams
    tiles = db.Region()
    if args.tile_cell:
        boxes = []
        for top in tops:
            boxes.append(sorted((inst.bbox().left, inst.bbox().bottom, inst.bbox().right, inst.bbox().top)
                                for inst in top.each_inst() if inst.cell.name == args.tile_cell))
        if boxes[0] != boxes[1] or not boxes[0] or (args.tile_count is not None and len(boxes[0]) != args.tile_count):
            say(f'XOR {args.top} FAIL: {len(boxes[0])} instances of {args.tile_cell} in the built stream and '
                f'{len(boxes[1])} in the reference, at the same places: {boxes[0] == boxes[1]}, '
                f'{args.tile_count} expected')
            return verdict(1)
        for box in boxes[0]:
            tiles.insert(db.Box(*box))
        say(f'XOR {args.top}: {len(boxes[0])} instances of {args.tile_cell}, the same in both streams')

    # Layers of either stream; a layer that only one holds differs by all its shapes
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        say(f'XOR {args.top} FAIL: no layers')
        return verdict(1)

    store = db.DeepShapeStore()
    differing = 0
    base_differing = 0
    shapes = 0
    in_tiles = 0
    masks = {}
    area = built.dbu * built.dbu
    if args.added_out:
        out = db.Layout()
        out.dbu = built.dbu
        out_top = out.create_cell(args.top)
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        shapes += regions[0].count()
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            differing += 1
            kind = ''
            if metal:
                kind = ' (metal)' if layer in metal else ' (base)'
                base_differing += layer not in metal
            box = difference.bbox()
            say(f'XOR {args.top} layer {layer}/{datatype}{kind}: {count} differing polygons, '
                f'box {box.left * built.dbu:.3f} {box.bottom * built.dbu:.3f} '
                f'{box.right * built.dbu:.3f} {box.top * built.dbu:.3f} um')
            added = regions[0] - regions[1]
            if args.added_out:
                out_top.shapes(out.layer(layer, datatype)).insert(added)
            if layer in metal:
                polygons, added_area, removed_area = masks.get(layer, (0, 0.0, 0.0))
                masks[layer] = (polygons + count, added_area + added.area() * area,
                                removed_area + (regions[1] - regions[0]).area() * area)
            if args.tile_cell:
                inside = (difference & tiles).count()
                if inside:
                    in_tiles += inside
                    say(f'XOR {args.top} layer {layer}/{datatype}: {inside} differing polygons inside the '
                        f'{args.tile_cell} instances')
    if args.added_out:
        out.write(args.added_out)
    say(f'XOR {args.top}: {len(layers)} layers, {shapes} polygons in the built stream, '
        f'{differing} layers differ')
    failed = False
    if metal:
        base = len([1 for layer, _ in layers if layer not in metal])
        say(f'XOR {args.top}: {base} layers outside the metal list, {base_differing} differ')
        failed = base_differing > 0
        changed = [layer for layer in metal if layer in masks]
        for layer in changed:
            polygons, added_area, removed_area = masks[layer]
            say(f'XOR {args.top} mask {metal[layer]} ({layer}): {polygons} differing polygons, '
                f'{added_area:.3f} um2 added, {removed_area:.3f} um2 removed')
        say(f'XOR {args.top} masks: {" ".join(metal[layer] for layer in changed) or "none"}')
    elif differing:
        failed = True
    if args.tile_cell:
        say(f'XOR {args.top}: {in_tiles} differing polygons inside the {args.tile_cell} instances')
        failed = failed or in_tiles > 0
    say(f'XOR {args.top} {"FAIL" if failed else "PASS"}')
    return verdict(1 if failed else 0)


if __name__ == '__main__':
    sys.exit(main())
