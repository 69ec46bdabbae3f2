"""XOR of two GDS streams of one layout, layer by layer, in KLayout's deep mode.

Every layer must be equal, or with --metal only the listed layers may differ (a metal-only change),
and --added-out writes the polygons that only the built stream holds, layer by layer, to a stream
of their own (the new wiring of a change).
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
                        help='GDS layer numbers that may differ, comma-separated (all their datatypes)')
    parser.add_argument('--added-out', help='stream for the polygons that only the built stream holds')
    args = parser.parse_args()
    metal = {int(number) for number in args.metal.split(',') if number.strip()}

    layouts = []
    for path in (args.built, args.reference):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    built, reference = layouts

    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        print(f'XOR {args.top} FAIL: no cell {args.top} in both streams')
        return 1

    # Layers of either stream; a layer that only one holds differs by all its shapes
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        print(f'XOR {args.top} FAIL: no layers')
        return 1

    store = db.DeepShapeStore()
    differing = 0
    base_differing = 0
    shapes = 0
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
            print(f'XOR {args.top} layer {layer}/{datatype}{kind}: {count} differing polygons, '
                  f'box {box.left * built.dbu:.3f} {box.bottom * built.dbu:.3f} '
                  f'{box.right * built.dbu:.3f} {box.top * built.dbu:.3f} um')
            if args.added_out:
                out_top.shapes(out.layer(layer, datatype)).insert(regions[0] - regions[1])
    if args.added_out:
        out.write(args.added_out)
    print(f'XOR {args.top}: {len(layers)} layers, {shapes} polygons in the built stream, '
          f'{differing} layers differ')
    if metal:
        base = len([1 for layer, _ in layers if layer not in metal])
        print(f'XOR {args.top}: {base} layers outside the metal list, {base_differing} differ')
        if base_differing:
            print(f'XOR {args.top} FAIL')
            return 1
    elif differing:
        print(f'XOR {args.top} FAIL')
        return 1
    print(f'XOR {args.top} PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
