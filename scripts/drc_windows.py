"""Whether sign-off's DRC windows hold the new wiring of a metal-only change.

The new wiring is the stream of polygons that only the changed layout holds (scripts/gds_xor.py
--added-out). Each window that the DRC check ran on is a clip of the layout (windowN.gds in its
folder). A new polygon is held where the windows' shapes on its layer cover it wholly, and touched
where they meet a part of it; polygons are counted merged. The result is a finding, not a verdict:
the script fails only where it has nothing to read.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = (21, 25, 35, 45, 55, 65)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--added', required=True, help='stream of the new polygons')
    parser.add_argument('--windows', required=True, help="the DRC check's folder")
    parser.add_argument('--top', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    diff = db.Layout()
    diff.read(args.added)
    top = diff.cell(args.top)
    changed = {}
    if top is not None:
        for index in diff.layer_indexes():
            info = diff.get_info(index)
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                changed[(info.layer, info.datatype)] = region.merged()
    paths = sorted(glob.glob(os.path.join(args.windows, 'window*.gds')),
                   key=lambda path: int(re.sub(r'\D', '', os.path.basename(path)) or 0))
    if not changed:
        print(f'DRC WINDOWS FAIL: no new polygon in {args.added}')
        return 1
    if not paths:
        print(f'DRC WINDOWS FAIL: no window stream in {args.windows}')
        return 1

    total = sum(region.count() for region in changed.values())
    changed_box = db.Box()
    for region in changed.values():
        changed_box += region.bbox()
    dbu = diff.dbu
    lines = [f'new polygons {total} on {len(changed)} layers, box_um '
             f'{changed_box.left * dbu:.3f} {changed_box.bottom * dbu:.3f} '
             f'{changed_box.right * dbu:.3f} {changed_box.top * dbu:.3f}']
    covered = {key: db.Region() for key in changed}
    nearest = None
    for path in paths:
        window = db.Layout()
        window.read(path)
        window_top = window.cell(args.top)
        if window_top is None:
            print(f'DRC WINDOWS FAIL: no cell {args.top} in {path}')
            return 1
        # The window's extent, read from its clipped via shapes
        extent = db.Box()
        for layer in CUT_LAYERS:
            index = window.find_layer(layer, 0)
            if index is not None:
                extent += window_top.bbox_per_layer(index)
        scale = window.dbu / dbu
        extent = extent * scale if not extent.empty() else extent
        if not extent.empty():
            gap = max(extent.left - changed_box.right, changed_box.left - extent.right,
                      extent.bottom - changed_box.top, changed_box.bottom - extent.top, 0)
            if nearest is None or gap < nearest[0]:
                nearest = (gap, os.path.basename(path), extent)
        name = os.path.basename(path)
        count_held = 0
        count_touched = 0
        for (layer, datatype), region in changed.items():
            index = window.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = db.Region(window_top.begin_shapes_rec(index))
            if scale != 1:
                shapes.transform(db.ICplxTrans(scale))
            shapes = shapes.interacting(region).merged()
            if shapes.is_empty():
                continue
            covered[(layer, datatype)] += shapes
            count_held += region.inside(shapes).count()
            count_touched += region.interacting(shapes).count()
        if count_touched:
            lines.append(f'{name} extent_um {extent.left * dbu:.3f} {extent.bottom * dbu:.3f} '
                         f'{extent.right * dbu:.3f} {extent.top * dbu:.3f} holds {count_held} '
                         f'touches {count_touched} new polygons')

    held = {key: changed[key].inside(covered[key].merged()) for key in changed}
    touched = {key: changed[key].interacting(covered[key]) for key in changed}
    held_count = sum(region.count() for region in held.values())
    touched_count = sum(region.count() for region in touched.values())
    lines.append(f'windows {len(paths)}; new polygons held wholly by a window: {held_count}, '
                 f'touched: {touched_count}, of {total}')
    if nearest is not None:
        gap, name, extent = nearest
        lines.append(f'nearest window {name} extent_um {extent.left * dbu:.3f} {extent.bottom * dbu:.3f} '
                     f'{extent.right * dbu:.3f} {extent.top * dbu:.3f}, {gap * dbu:.3f} um from the '
                     f'changed box')
    for (layer, datatype), region in sorted(changed.items()):
        box = region.bbox()
        lines.append(f'layer {layer}/{datatype}: {region.count()} changed, '
                     f'{held[(layer, datatype)].count()} held, '
                     f'{touched[(layer, datatype)].count()} touched, box_um '
                     f'{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}')
    with open(args.report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-(len(changed) + 2):]))
    print(f'DRC WINDOWS: {touched_count} of {total} new polygons lie in a window '
          f'({held_count} wholly); report {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
