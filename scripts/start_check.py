#!/usr/bin/env python3
"""Compare a rebuilt layout with the record of the release that it must equal."""
import argparse
import hashlib
import re
import struct
import sys

# GDS records whose data are dates
DATE_RECORDS = (0x0102, 0x0502)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def spef_digest(path):
    # The header's date line is left out, so that equal parasitics give equal digests
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for line in stream:
            if not line.startswith(b'*DATE'):
                digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    # Every record as streamed, with the dates of the library and of each structure set to zero
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: broken record at byte {position}')
        chunk = data[position:position + length]
        if record in DATE_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        position += length
        if record == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    return digest.hexdigest()


def def_wire_length(path):
    # Length of the routed signal wires in um, from the NETS section
    units = None
    total = 0
    inside = False
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
                if found:
                    units = int(found.group(1))
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside or ('ROUTED' not in line and 'NEW' not in line):
                continue
            if 'RECT' in line:
                continue
            points = point.findall(line)
            if len(points) < 2:
                continue
            x0, y0 = int(points[0][0]), int(points[0][1])
            for x_text, y_text in points[1:]:
                x1 = x0 if x_text == '*' else int(x_text)
                y1 = y0 if y_text == '*' else int(y_text)
                total += abs(x1 - x0) + abs(y1 - y0)
                x0, y0 = x1, y1
    if units is None or not inside:
        raise ValueError(f'{path}: no UNITS or no NETS section')
    return total / units


def summary_figures(path):
    # Cells, hold buffers and the worst setup and hold slack of the flow's final report
    figures = {}
    with open(path) as stream:
        text = stream.read()
    found = re.search(r'^cells (\d+) \(clock tree \d+, hold buffers (\d+)\)', text, re.M)
    if found:
        figures['cells'] = found.group(1)
        figures['hold_buffers'] = found.group(2)
    setup = []
    hold = []
    for mode, corner, setup_slack, hold_slack in re.findall(
            r'^(func|shift|flow)\s+(slow|fast) setup slack\s+(-?[\d.]+) ps TNS\s+-?[\d.]+ ps, '
            r'hold slack\s+(-?[\d.]+) ps', text, re.M):
        setup.append(float(setup_slack))
        hold.append(float(hold_slack))
    if len(setup) != 6:
        raise ValueError(f'{path}: expected 6 slack lines, found {len(setup)}')
    figures['setup_slack_ps'] = f'{min(setup):.1f}'
    figures['hold_slack_ps'] = f'{min(hold):.1f}'
    if 'cells' not in figures:
        raise ValueError(f'{path}: no cell line')
    return figures


def measure(level, files):
    items = {
        'netlist_sha256': file_digest(files['netlist']),
        'def_sha256': file_digest(files['def']),
        'spef_sha256': spef_digest(files['spef']),
        'gds_sha256_dates_zeroed': gds_digest(files['gds']),
        'wire_length_um': f"{def_wire_length(files['def']):.1f}",
    }
    items.update(summary_figures(files['summary']))
    return {(level, name): value for name, value in items.items()}


def read_record(path):
    record = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f'{path}:{number}: expected level, item and value')
            record[(fields[0], fields[1])] = fields[2]
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--record', required=True)
    parser.add_argument('--level', action='append', nargs=6, required=True,
                        metavar=('NAME', 'NETLIST', 'DEF', 'SPEF', 'GDS', 'SUMMARY'))
    parser.add_argument('--write', metavar='SOURCE',
                        help='write the record from these files, naming their source')
    args = parser.parse_args()

    built = {}
    for name, netlist, def_file, spef, gds, summary in args.level:
        files = {'netlist': netlist, 'def': def_file, 'spef': spef, 'gds': gds, 'summary': summary}
        try:
            built.update(measure(name, files))
        except (OSError, ValueError) as error:
            print(f'START {name} FAIL: {error}')
            return 1

    if args.write:
        with open(args.record, 'w') as stream:
            stream.write(f'# Generated by scripts/start_check.py --write from {args.write}.\n')
            stream.write('# level item value\n')
            for (level, item), value in built.items():
                stream.write(f'{level} {item} {value}\n')
        print(f'START record written: {len(built)} items')
        return 0

    try:
        record = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f'START FAIL: {error}')
        return 1
    differences = 0
    for key in sorted(set(record) | set(built)):
        level, item = key
        recorded = record.get(key, 'missing')
        measured = built.get(key, 'missing')
        verdict = 'equal' if recorded == measured else 'DIFFERS'
        if verdict != 'equal':
            differences += 1
        print(f'START {level} {item}: recorded {recorded[:16]}, built {measured[:16]}, {verdict}')
    if differences:
        print(f'START FAIL: {differences} items differ from the record')
        return 1
    print(f'START PASS: {len(record)} items equal the record')
    return 0


if __name__ == '__main__':
    sys.exit(main())
