"""Routing of a metal-only change: the nets whose pins or wires differ between two DEFs of one layout.

Fails where a component differs (added, removed, moved, turned, another master or status), where a
supply net's wiring or a port differs, or where no net differs at all. With --nets-out, each net
that differs is written with its kind: new (not in the start), whole (none of its start wiring is
left), branch (it gained pins and keeps some of its wire), cut (it only lost pins, and its wire to
them was trimmed) or moved (its pins are the start's and the router moved its wire to make way).
"""
import argparse
import re
import sys

ROUTE_KEYWORDS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
WIRE_WORDS = ('TAPER', 'TAPERRULE', 'STYLE', 'MASK', 'RECT', 'VIRTUAL', 'SHAPE')


def statements(text, section):
    """The '- ... ;' statements of one DEF section, each as one string."""
    match = re.search(rf'^{section} \d+ ;\n(.*?)^END {section}', text, re.S | re.M)
    if not match:
        raise ValueError(f'no {section} section')
    body = match.group(1)
    items = {}
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if not statement.startswith('- '):
            continue
        name = statement[2:].split(None, 1)[0]
        items[name] = statement
    return items


def route_elements(statement):
    """Pins, and each wire, via and patch of a net, as a set of hashable elements."""
    head = re.split(r'\+ (?:' + '|'.join(ROUTE_KEYWORDS) + r') ', statement, maxsplit=1)
    pins = frozenset(re.findall(r'\( (\S+ \S+) \)', head[0]))
    elements = set()
    if len(head) == 2:
        for piece in re.split(r'\bNEW\b', head[1]):
            tokens = piece.replace('(', ' ( ').replace(')', ' ) ').split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            rest = []
            index = 1
            while index < len(tokens):
                if tokens[index] == '(':
                    close = tokens.index(')', index)
                    points.append(tokens[index + 1:close])
                    index = close + 1
                else:
                    rest.append(tokens[index])
                    index += 1
            coordinates = []
            last = None
            for point in points:
                if len(point) >= 2 and rest[:1] != ['RECT']:
                    x = last[0] if point[0] == '*' and last else point[0]
                    y = last[1] if point[1] == '*' and last else point[1]
                    last = (x, y)
                    coordinates.append((int(x), int(y)))
                else:
                    coordinates.append(tuple(int(value) for value in point))
            elements.add((layer, tuple(coordinates), tuple(rest)))
    return pins, elements


def element_box(element):
    layer, coordinates, rest = element
    if rest[:1] == ('RECT',) and len(coordinates) == 2:
        x, y = coordinates[0]
        dx1, dy1, dx2, dy2 = coordinates[1]
        return layer, (x + dx1, y + dy1, x + dx2, y + dy2)
    xs = [point[0] for point in coordinates]
    ys = [point[1] for point in coordinates]
    vias = [token for token in rest if token not in WIRE_WORDS and not token.lstrip('-').isdigit()]
    kind = vias[0] if vias else layer
    return kind, (min(xs), min(ys), max(xs), max(ys))


def components(text):
    placed = {}
    for name, statement in statements(text, 'COMPONENTS').items():
        fields = statement.split()
        status = re.search(r'\+ (PLACED|FIXED|COVER|UNPLACED)\b(?: \( (-?\d+) (-?\d+) \) (\S+))?', statement)
        placed[name] = (fields[2], status.groups() if status else None)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF before the change')
    parser.add_argument('--built', required=True, help='DEF after the change')
    parser.add_argument('--report', required=True)
    parser.add_argument('--nets-out', help='file for the nets that differ, one a line with kind and reason')
    args = parser.parse_args()

    texts = []
    for path in (args.start, args.built):
        with open(path) as stream:
            texts.append(stream.read())
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', texts[0], re.M).group(1))
    failures = []
    lines = []

    # Components: every one in its place
    start_cells, built_cells = (components(text) for text in texts)
    for name in sorted(set(start_cells) | set(built_cells)):
        if name not in built_cells:
            failures.append(f'component {name} removed')
        elif name not in start_cells:
            failures.append(f'component {name} added')
        elif start_cells[name] != built_cells[name]:
            failures.append(f'component {name} {start_cells[name]} -> {built_cells[name]}')
    lines.append(f'components {len(built_cells)} (start {len(start_cells)})')

    # Ports and supply wiring are the start's
    for section in ('PINS', 'SPECIALNETS'):
        start_items, built_items = (statements(text, section) for text in texts)
        differing = sorted(name for name in set(start_items) | set(built_items)
                           if start_items.get(name) != built_items.get(name))
        lines.append(f'{section.lower()} differing {len(differing)}')
        failures.extend(f'{section.lower()} {name} differs' for name in differing)

    # Signal nets
    start_nets, built_nets = (statements(text, 'NETS') for text in texts)
    changed = []
    kinds = []
    layers = {}
    for name in sorted(set(start_nets) | set(built_nets)):
        if start_nets.get(name) == built_nets.get(name):
            continue
        start_pins, start_elements = route_elements(start_nets.get(name, '- x ;'))
        built_pins, built_elements = route_elements(built_nets.get(name, '- x ;'))
        added = built_elements - start_elements
        removed = start_elements - built_elements
        boxes = [element_box(element) for element in added | removed]
        net_layers = sorted({kind for kind, _ in boxes})
        for kind in net_layers:
            layers[kind] = layers.get(kind, 0) + 1
        if boxes:
            box = (min(b[1][0] for b in boxes), min(b[1][1] for b in boxes),
                   max(b[1][2] for b in boxes), max(b[1][3] for b in boxes))
            box_text = ' '.join(f'{value / units:.3f}' for value in box)
        else:
            box_text = '-'
        pins = 'pins changed' if start_pins != built_pins else 'pins kept'
        if name not in start_nets:
            kind = 'new'
        elif start_elements and removed == start_elements:
            kind = 'whole'
        elif built_pins - start_pins:
            kind = 'branch'
        elif start_pins - built_pins:
            kind = 'cut'
        else:
            kind = 'moved'
        kinds.append((name, kind, len(added), len(removed), len(start_elements), net_layers))
        changed.append(name)
        lines.append(f'net {name} {pins} added {len(added)} removed {len(removed)} '
                     f'layers {",".join(net_layers) or "-"} box_um {box_text}')
    lines.append(f'nets {len(built_nets)}, rerouted {len(changed)}')
    lines.append('layers and via types of the changed wiring, by net count: '
                 + ', '.join(f'{kind} {count}' for kind, count in sorted(layers.items())))
    if not changed:
        failures.append('no net differs: the change is missing')

    reasons = {
        'new': 'a net of the change, routed on its own',
        'whole': 'routed whole again: none of its start wiring is left',
        'branch': 'kept its wire; branches added to the pins that joined it',
        'cut': 'lost pins; its wire to them trimmed, nothing routed',
        'moved': 'pins kept; the router moved its wire to make way',
    }
    if args.nets_out:
        with open(args.nets_out, 'w') as stream:
            stream.write('# net kind elements_added elements_removed start_elements layers reason\n')
            for name, kind, added_count, removed_count, start_count, net_layers in kinds:
                stream.write(f'{name} {kind} {added_count} {removed_count} {start_count} '
                             f'{",".join(net_layers) or "-"} {reasons[kind]}\n')
        counts = {}
        for entry in kinds:
            counts[entry[1]] = counts.get(entry[1], 0) + 1
        lines.append('nets by kind: ' + ', '.join(f'{kind} {counts.get(kind, 0)}' for kind in reasons))
    with open(args.report, 'w') as stream:
        for line in lines + [f'FAIL {failure}' for failure in failures]:
            stream.write(line + '\n')
    for line in lines[-3:]:
        print(line)
    for failure in failures[:20]:
        print(f'ROUTE DIFF FAIL {failure}')
    if failures:
        print(f'ROUTE DIFF FAIL: {len(failures)} faults, listed in {args.report}')
        return 1
    print(f'ROUTE DIFF PASS: {len(changed)} nets rerouted, components, ports and supply wiring kept')
    return 0


if __name__ == '__main__':
    sys.exit(main())
