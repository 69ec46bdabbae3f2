"""Plan of release 1.5's metal-only change at the top: the TILE_EN guard in spare cells.

Reads a grade's spared top (its netlist and DEF) and writes the edit that flow/common/metal_edit.tcl
carries out: the spares used, the pins cut from their nets and the pins joined to others. The edit
is written from the netlist as it stands (Begonia-CSC specification, section Change of function in
metal alone):

- The drained term, drained = ~JOB_EN & ~config_busy & IDLE, from the registers themselves:
  JOB_EN, the configuration round's pending, request and synchronized acknowledge flops and its
  two-cycle tail (config_busy of the slave), and the second stage of IDLE's synchronizer. Every
  register is a scan flop with one output, QN, that holds the complement of its value.
      a = NAND2(jen_n, pending_n)      b = NAND2(request_n, acknowledge_n)
      c = NAND2(tail0_n, tail1_n)      d = NOR2(a, b)      e = NOR2(c, idle_n)
      busy = NAND2(d, e)  (= ~drained)      drained = INV(busy)      busy_b = BUF(busy)
- Each TILE_EN bit's next state is a mux cell (AO32 or AO22) whose one product term holds the
  register and the write select, and whose other holds hwdata and the write select. Two forms are
  met, and the edit of each gives next = write ? (hwdata | TILE_EN & ~drained) : TILE_EN:
  * the mux gives next, with TILE_EN & ~write in its hold term: that ~write pin moves to
    keep = NAND2(write, drained) (= ~write | ~drained), one net shared by every such bit;
  * the mux gives ~next, with ~TILE_EN & ~write in its hold term and ~hwdata & write & write in its
    write term: one of the two write pins moves to clear_k = NAND2(TILE_EN, busy)
    (= ~TILE_EN | drained), one spare a bit.
  hwdata's own pins are not touched, and the CTRL read path, which takes the mux's output, follows.
  Any other form stops the plan.

Spares are taken nearest first (x plus y between cell origins) to the cells that each new gate
connects, an unused NAND2, NOR2, INV or BUF of the pool, or for a NAND2 an AOI22 or OAI22 with its
inputs joined in pairs, so that every spare used leaves its group's tie net on all of its inputs. A spare is taken only where the spares of its function that stay
unused still cover every logic cell within the level's coverage bar (--coverage-um, less a margin,
since the plan measures between cell origins and the spare check between centres).

Usage: metal_plan.py --netlist TOP.v --def TOP.def --coverage-um BAR --out EDIT [--report REPORT]
       [--pins-out PINS]
"""
import argparse
import re
import sys

import numpy

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
# The plan's coverage is taken between cell origins, the spare check's between centres
COVERAGE_MARGIN_UM = 2.0
# Rounds of the spare choice, each placing every gate against the spares of the round before
PLAN_ROUNDS = 4
GATE_INPUTS = {'NAND2': ('A', 'B'), 'NOR2': ('A', 'B'), 'INV': ('A',), 'BUF': ('A',)}
# The spares that can serve each gate, and the nets of their pins for the gate's inputs (x, y):
# an AOI22 with A1 = B1 = x and A2 = B2 = y, or an OAI22 with A1 = A2 = x and B1 = B2 = y, is a
# NAND2 with every input off its tie.
SERVES = {'NAND2': {'NAND2': ('A', 'B'), 'AOI22': ('A1', 'A2', 'B1', 'B2'), 'OAI22': ('A1', 'A2', 'B1', 'B2')},
          'NOR2': {'NOR2': ('A', 'B')}, 'INV': {'INV': ('A',)}, 'BUF': {'BUF': ('A',)}}


class PlanError(Exception):
    pass


def plain(name):
    """One spelling for the netlist's escaped names and the DEF's: no escapes."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\[', '[').replace('\\]', ']')


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = text.index(');', text.index('module ')) + 2
    body = text[start:text.index('endmodule', start)]
    cells = {}
    for match in re.finditer(r'^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', body, re.S | re.M):
        master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if master in ('wire', 'input', 'output', 'inout', 'assign'):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins)}
        cells[name] = (master, connections)
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_def(path):
    """Cell origins in DEF units, with each name in the DEF's own spelling."""
    with open(path) as stream:
        text = stream.read()
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    places = {}
    spelling = {}
    masters = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)',
                             section, re.M):
        name = match.group(1)
        places[plain(name)] = (int(match.group(3)), int(match.group(4)))
        spelling[plain(name)] = name
        masters[plain(name)] = match.group(2)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    return places, spelling, masters, units


def function_of(master):
    match = re.match(r'^([A-Z0-9]+?)x[0-9p]+_', master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, cells, drivers, loads):
        self.cells = cells
        self.drivers = drivers
        self.loads = loads

    def register(self, pattern):
        found = [name for name in self.cells if re.match(pattern, name)]
        if len(found) != 1:
            raise PlanError(f'register {pattern}: {len(found)} matches')
        master, connections = self.cells[found[0]]
        if 'QN' not in connections or 'D' not in connections:
            raise PlanError(f'register {found[0]} ({master}) has no QN and D')
        return found[0]

    def literal(self, net):
        """The register or port that a net carries through inverters and buffers, and its polarity."""
        polarity = True
        for _ in range(16):
            driver = self.drivers.get(net)
            if driver is None:
                return net, polarity
            name, pin = driver
            master, connections = self.cells[name]
            function = function_of(master)
            if pin == 'QN':
                return name, not polarity
            if function in ('INV',):
                polarity = not polarity
            elif function not in ('BUF',):
                return name, polarity
            net = connections['A']
        raise PlanError(f'net {net}: chain of inverters and buffers too long')


def plan(netlist, places):
    """The new gates (name, function, input nets) and the pins that move (cell, pin, new net)."""
    regs = {
        'jen': netlist.register(r'u_control\.u_ahb\.job_enable\$'),
        'pending': netlist.register(r'u_control\.u_config_cdc\.pending\$'),
        'request': netlist.register(r'u_control\.u_config_cdc\.request\$'),
        'acknowledge': netlist.register(r'u_control\.u_config_cdc\.u_acknowledge_sync\.second_stage\$'),
        'tail0': netlist.register(r'u_control\.config_tail\[0\]\$'),
        'tail1': netlist.register(r'u_control\.config_tail\[1\]\$'),
        'idle': netlist.register(r'u_control\.u_idle_sync\.second_stage\$'),
        'write': netlist.register(r'u_control\.u_ahb\.write_ctrl\$'),
    }
    qn = {key: netlist.cells[name][1]['QN'] for key, name in regs.items()}
    gates = [
        ('te_guard_a', 'NAND2', [qn['jen'], qn['pending']]),
        ('te_guard_b', 'NAND2', [qn['request'], qn['acknowledge']]),
        ('te_guard_c', 'NAND2', [qn['tail0'], qn['tail1']]),
        ('te_guard_d', 'NOR2', ['te_guard_a', 'te_guard_b']),
        ('te_guard_e', 'NOR2', ['te_guard_c', qn['idle']]),
        ('te_guard_busy', 'NAND2', ['te_guard_d', 'te_guard_e']),
        ('te_guard_drained', 'INV', ['te_guard_busy']),
    ]
    moves = []
    bits = []
    keep_needed = False
    clear_needed = False
    write_net = None
    for bit in range(8):
        reg = netlist.register(rf'u_control\.u_ahb\.tile_enable\[{bit}\]\$')
        reg_qn = netlist.cells[reg][1]['QN']
        data = netlist.cells[reg][1]['D']
        first = netlist.drivers.get(data)
        if first is None:
            raise PlanError(f'{reg}: D undriven')
        muxes = []
        for pin, net in netlist.cells[first[0]][1].items():
            driver = netlist.drivers.get(net)
            if pin in OUTPUT_PINS or driver is None:
                continue
            if function_of(netlist.cells[driver[0]][0]) in ('AO32', 'AO22'):
                muxes.append(driver[0])
        if len(muxes) != 1:
            raise PlanError(f'{reg}: {len(muxes)} mux cells ahead of D')
        mux = muxes[0]
        master, connections = netlist.cells[mux]
        terms = [sorted(pin for pin in connections if pin.startswith(group)) for group in ('A', 'B')]
        literals = {pin: netlist.literal(connections[pin]) for term in terms for pin in term}
        hold_terms = [term for term in terms if any(literals[pin][0] == reg for pin in term)]
        write_terms = [term for term in terms if term not in hold_terms]
        if len(hold_terms) != 1 or len(write_terms) != 1:
            raise PlanError(f'{mux}: no single hold term')
        hold, write = hold_terms[0], write_terms[0]
        hold_reg = [pin for pin in hold if literals[pin][0] == reg]
        hold_select = [pin for pin in hold if literals[pin][0] == regs['write']]
        write_select = [pin for pin in write if literals[pin][0] == regs['write']]
        write_data = [pin for pin in write if literals[pin][0] not in (regs['write'],)]
        if len(hold_reg) != 1 or len(hold_select) != 1 or len(write_data) != 1 or not write_select:
            raise PlanError(f'{mux}: terms {hold} and {write} are not the expected mux')
        data_port = literals[write_data[0]][0]
        if not re.match(rf'hwdata\[{bit + 8}\]$', data_port):
            raise PlanError(f'{mux}: write term carries {data_port}, not hwdata[{bit + 8}]')
        if any(literals[pin][1] for pin in hold_select) or any(not literals[pin][1] for pin in write_select):
            raise PlanError(f'{mux}: write select polarities are not those of a mux')
        if literals[hold_reg[0]][1]:
            # next = write & hwdata | ~write & TILE_EN: the hold term's ~write pin takes keep
            if literals[write_data[0]][1] is not True:
                raise PlanError(f'{mux}: gives next but takes ~hwdata')
            keep_needed = True
            write_net = connections[write_select[0]]
            moves.append((mux, hold_select[0], 'te_guard_keep', connections[hold_select[0]]))
            bits.append((bit, reg, mux, master, 'next', hold_select[0], write_data[0]))
        else:
            # ~next = write & ~hwdata | ~write & ~TILE_EN: one write pin of the write term takes clear_k
            if literals[write_data[0]][1] is not False or len(write_select) < 2:
                raise PlanError(f'{mux}: gives ~next but its write term is not ~hwdata & write & write')
            positive = [load for load, pin in netlist.loads.get(reg_qn, [])
                        if function_of(netlist.cells[load][0]) == 'INV']
            if not positive:
                raise PlanError(f'{reg}: no inverter of QN carries TILE_EN[{bit}]')
            enable_net = netlist.cells[sorted(positive)[0]][1]['Y']
            name = f'te_guard_clear{bit}'
            gates.append((name, 'NAND2', [enable_net, 'te_guard_busy_b']))
            clear_needed = True
            pin = write_select[-1]
            moves.append((mux, pin, name, connections[pin]))
            bits.append((bit, reg, mux, master, 'not next', pin, write_data[0]))
    if keep_needed:
        gates.append(('te_guard_keep', 'NAND2', [write_net, 'te_guard_drained']))
    if clear_needed:
        # The clear gates lie apart, one near each bit's mux, so a buffer drives them: the NAND2
        # of the drained term alone left 0.38 to 0.39 ns of slew at their inputs (limit 0.32 ns).
        gates.insert(7, ('te_guard_busy_b', 'BUF', ['te_guard_busy']))
    return regs, gates, moves, bits


def choose_spares(netlist, places, masters, gates, moves, bar):
    """Nearest unused spare of each gate's function, placed against what the gate connects, that
    leaves the pool's coverage of that function within the bar (DEF units)."""
    unused = {}
    for name, (master, connections) in netlist.cells.items():
        if not name.startswith('spare_g'):
            continue
        function = function_of(master)
        if not any(function in serving for serving in SERVES.values()):
            continue
        if any(not net.startswith('spare_g') for pin, net in connections.items() if pin not in OUTPUT_PINS):
            continue
        if any(pin in OUTPUT_PINS and net for pin, net in connections.items()):
            continue
        unused.setdefault(function, []).append(name)
    new_nets = {gate[0] for gate in gates}
    chosen = {}

    def anchor(gate, chosen):
        name, function, inputs = gate
        points = []
        for net in inputs:
            if net in new_nets:
                if net in chosen:
                    points.append(places[chosen[net]])
            else:
                driver = netlist.drivers.get(net)
                if driver and driver[0] in places:
                    points.append(places[driver[0]])
        for other in gates:
            if name in other[2] and other[0] in chosen:
                points.append(places[chosen[other[0]]])
        for cell, pin, net, old in moves:
            if net == name and cell in places:
                points.append(places[cell])
        if not points:
            raise PlanError(f'{name}: nothing placed to anchor it')
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Coverage as the spare check measures it, x plus y from each logic cell to the nearest unused
    # spare of a function, here between cell origins, against a bar with a margin for that.
    # The spares that the change uses count as logic cells.
    logic = [name for name, master in masters.items()
             if '_ASAP7_75t_' in master and not name.startswith('spare_')
             and not re.match(r'(TAPCELL|DECAP|FILLER)', master)]
    logic_xy = numpy.array([places[name] for name in logic], dtype=float)

    def coverage(function, without):
        spares = [spare for spare in unused.get(function, []) if spare not in without]
        if not spares:
            return float('inf')
        targets = numpy.array([places[spare] for spare in spares], dtype=float)
        cells = numpy.vstack([logic_xy] + [numpy.array([places[spare]], dtype=float) for spare in without])
        worst = 0.0
        for start in range(0, len(cells), 4096):
            block = cells[start:start + 4096]
            nearest = numpy.abs(block[:, None, :] - targets[None, :, :]).sum(axis=2).min(axis=1)
            worst = max(worst, float(nearest.max()))
        return worst

    # Two rounds: the second places each gate against the spares that the first chose. A spare is
    # taken only where the spares of its function left unused still cover every logic cell within
    # the bar; the nearest that does is taken.
    for _ in range(PLAN_ROUNDS):
        taken = set()
        picks = {}
        for gate in gates:
            x, y = anchor(gate, {**chosen, **picks})
            candidates = [spare for function in SERVES[gate[1]] for spare in unused.get(function, [])
                          if spare not in taken]
            if not candidates:
                raise PlanError(f'no unused spare {gate[1]} left for {gate[0]}')
            candidates.sort(key=lambda spare: (abs(places[spare][0] - x) + abs(places[spare][1] - y), spare))
            covered = None
            for spare in candidates:
                function = function_of(netlist.cells[spare][0])
                same = {other for other in taken if function_of(netlist.cells[other][0]) == function}
                if coverage(function, same | {spare}) <= bar:
                    covered = spare
                    break
            if covered is None:
                raise PlanError(f'no spare {gate[1]} for {gate[0]} leaves the pool\'s coverage within the bar')
            candidates = [covered]
            best = min(candidates, key=lambda spare: (abs(places[spare][0] - x) + abs(places[spare][1] - y), spare))
            taken.add(best)
            picks[gate[0]] = best
        chosen = picks
    used = set(chosen.values())
    figures = {function: coverage(function, {spare for spare in used
                                             if function_of(netlist.cells[spare][0]) == function})
               for function in sorted({function for serving in SERVES.values() for function in serving})}
    return chosen, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report')
    parser.add_argument('--pins-out', help='file for the pins whose slack is read, one a line')
    parser.add_argument('--coverage-um', type=float, required=True,
                        help="the pool's coverage bar at the level, x plus y from a logic cell")
    args = parser.parse_args()
    try:
        netlist = Netlist(*read_netlist(args.netlist))
        places, spelling, masters, units = read_def(args.def_path)
        missing = [name for name in netlist.cells if name not in places and not name.startswith('PHY_')]
        if len(missing) > len(netlist.cells) // 2:
            raise PlanError('the DEF does not place the netlist\'s cells')
        regs, gates, moves, bits = plan(netlist, places)
        chosen, coverage = choose_spares(netlist, places, masters, gates, moves,
                                         (args.coverage_um - COVERAGE_MARGIN_UM) * units)
    except PlanError as error:
        print(f'METAL PLAN FAIL: {error}')
        return 1

    lines = [f'# Generated by scripts/metal_plan.py from {args.netlist} and {args.def_path}; do not edit.',
             '# net NAME: a new net; use SPARE FUNCTION: a spare taken off its tie;',
             '# join CELL PIN NET: the pin leaves its net for NET (flow/common/metal_edit.tcl)']
    for gate in gates:
        lines.append(f'net {gate[0]}')
    for name, function, inputs in gates:
        spare = spelling[chosen[name]]
        lines.append(f'use {spare} {function_of(netlist.cells[chosen[name]][0])}')
        serving = function_of(netlist.cells[chosen[name]][0])
        pins = SERVES[function][serving]
        nets = inputs
        if serving == 'AOI22':
            nets = [inputs[0], inputs[1], inputs[0], inputs[1]]
        elif serving == 'OAI22':
            nets = [inputs[0], inputs[0], inputs[1], inputs[1]]
        for pin, net in zip(pins, nets):
            lines.append(f'join {spare} {pin} {net}')
        lines.append(f'join {spare} Y {name}')
    for cell, pin, net, old in moves:
        lines.append(f'join {spelling[cell]} {pin} {net}')
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')

    report = [f'registers {" ".join(f"{key}={name}" for key, name in sorted(regs.items()))}']
    for bit, reg, mux, master, form, pin, data_pin in bits:
        report.append(f'bit {bit} {reg} mux {mux} {master} gives {form}, pin {pin} moves, '
                      f'hwdata on pin {data_pin}')
    for name, function, inputs in gates:
        spare = chosen[name]
        x, y = places[spare]
        report.append(f'gate {name} {function} spare {spare} at {x / units:.3f} {y / units:.3f} um '
                      f'inputs {" ".join(inputs)}')
    groups = sorted({re.match(r'(spare_g\d+)_', spare).group(1) for spare in chosen.values()})
    report.append(f'spares {len(chosen)} from {len(groups)} groups: {" ".join(groups)}')
    report.append(f'pins moved {len(moves)}')
    for function, worst in sorted(coverage.items()):
        report.append(f'coverage {function} {worst / units:.1f} um, from cell origins, after the change '
                      f'(bar {args.coverage_um} um less {COVERAGE_MARGIN_UM} um)')
    # The pins whose slack the stage reads before and after the change: each mux's hwdata pin, the
    # pin that moves, and the mux's output
    pins = []
    for bit, reg, mux, master, form, pin, data_pin in bits:
        pins += [f'{mux}/{data_pin}', f'{mux}/{pin}', f'{mux}/Y']
    if args.pins_out:
        with open(args.pins_out, 'w') as stream:
            stream.write('\n'.join(pins) + '\n')
    if args.report:
        with open(args.report, 'w') as stream:
            stream.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    print(f'METAL PLAN PASS: {len(gates)} spares, {len(moves)} pins moved, edit in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
