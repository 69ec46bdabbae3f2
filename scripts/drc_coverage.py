"""Which of a die's DRC windows the sign-off runs given have checked, and with what result.

Sign-off's DRC check runs the deck on a draw of the die's 10 um windows (windowN.gds in its drc
folder, one clip a window) and a run with --seed draws others. The windows split the die into
ceil(width / 10 um) columns and ceil(height / 10 um) rows of equal size, and each is placed on
that grid by the centre of its clipped via shapes. The script fails where a run's report or
windows cannot be read, where a run's DRC check did not pass, or where a window lies off the grid;
an unchecked window is reported, and fails the script only with --require-all.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = (21, 25, 35, 45, 55, 65)
WINDOW_UM = 10.0


def die_box(def_path):
    """The die's box in um from the DEF's DIEAREA."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            match = re.match(r'\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    return None


def window_centres(drc_dir, top):
    """Centres in um of the windows that one run checked."""
    paths = sorted(glob.glob(os.path.join(drc_dir, 'window*.gds')),
                   key=lambda path: int(re.sub(r'\D', '', os.path.basename(path)) or 0))
    centres = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f'no cell {top} in {path}')
        extent = db.Box()
        for layer in CUT_LAYERS:
            index = layout.find_layer(layer, 0)
            if index is not None:
                extent += cell.bbox_per_layer(index)
        if extent.empty():
            raise ValueError(f'no via shape in {path}')
        centre = extent.center()
        centres.append((os.path.basename(path), centre.x * layout.dbu, centre.y * layout.dbu))
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help="the level's final DEF")
    parser.add_argument('--top', required=True)
    parser.add_argument('--run', action='append', required=True, metavar='NAME=FOLDER',
                        help="a sign-off run's output folder, by the name of its draw")
    parser.add_argument('--report', required=True)
    parser.add_argument('--require-all', action='store_true')
    args = parser.parse_args()

    box = die_box(args.def_path)
    if box is None:
        print(f'DRC COVERAGE FAIL: no DIEAREA in {args.def_path}')
        return 1
    x0, y0, x1, y1 = box
    columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
    rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
    total = columns * rows
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows

    checked = {}
    lines = [f'die {x1 - x0:.3f} x {y1 - y0:.3f} um, {columns} x {rows} = {total} windows of {width:.3f} x {height:.3f} um']
    failed = False
    for item in args.run:
        name, _, folder = item.partition('=')
        report_path = os.path.join(folder, 'report.json')
        try:
            with open(report_path) as stream:
                drc = json.load(stream)['checks']['drc']
            centres = window_centres(os.path.join(folder, 'drc'), args.top)
        except (OSError, KeyError, ValueError) as error:
            print(f'DRC COVERAGE FAIL: {name}: {error}')
            return 1
        status = drc.get('status')
        violations = drc.get('figures', {}).get('drc_violations', {}).get('value')
        new = 0
        for window, x, y in centres:
            column = math.floor((x - x0) / width)
            row = math.floor((y - y0) / height)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f'DRC COVERAGE FAIL: {name}: {window} centre {x:.3f} {y:.3f} lies off the grid')
                return 1
            if (column, row) not in checked:
                new += 1
                checked[(column, row)] = name
        lines.append(f'{name}: drc {status}, {violations} violations, {len(centres)} windows, '
                     f'{new} not checked before, {len(checked)} of {total} so far')
        if status != 'pass' or violations != 0:
            failed = True

    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in checked]
    lines.append(f'checked {len(checked)} of {total} windows ({100.0 * len(checked) / total:.1f}%), '
                 f'{len(missing)} unchecked')
    for column, row in missing:
        lines.append(f'unchecked window column {column} row {row}: x {x0 + column * width:.3f} to '
                     f'{x0 + (column + 1) * width:.3f}, y {y0 + row * height:.3f} to {y0 + (row + 1) * height:.3f} um')
    with open(args.report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(args.run) + 2]))
    if failed:
        print('DRC COVERAGE FAIL: a run\'s DRC check did not pass')
        return 1
    if missing and args.require_all:
        print(f'DRC COVERAGE FAIL: {len(missing)} windows unchecked; report {args.report}')
        return 1
    print(f'DRC COVERAGE {"PASS" if not missing else "PARTIAL"}: {len(checked)} of {total} windows checked, '
          f'every run clean; report {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
