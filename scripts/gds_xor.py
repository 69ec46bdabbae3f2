"""XOR of two GDS streams of one layout, layer by layer, in KLayout's deep mode."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--built', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--top', required=True)
    args = parser.parse_args()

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
    shapes = 0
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
            print(f'XOR {args.top} layer {layer}/{datatype}: {count} differing polygons')
    print(f'XOR {args.top}: {len(layers)} layers, {shapes} polygons in the built stream, '
          f'{differing} layers differ')
    if differing:
        print(f'XOR {args.top} FAIL')
        return 1
    print(f'XOR {args.top} PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
