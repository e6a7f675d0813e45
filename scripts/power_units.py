#!/usr/bin/env python3
"""Sum a sign-off power run's per-instance power by unit and by kind of cell.

Reads the per-instance power table that the sign-off power check writes (power/instances.tsv: instance,
cell, internal, switching, leakage and total power in watts) and the final gate-level netlist of the
same layout (layout/final.v). Each flop's clock pin is traced back through the clock tree's buffers and
inverters to its source: a clock gate's output (the flop is behind a gate) or a clock port (it is not).

Kinds: flops behind a gate, flops not behind a gate, clock gates, clock tree (buffers and inverters
on a clock net), capture delay (the clock tree's skew* buffers), reset tree (reset_tree* buffers),
macros, spares, ties and fill (fill cells are not in the
netlist), combinational (the rest). The unit of an instance is the first part of its
hierarchical name (u_peak0 ...); the clock tree's buffers count under their kind, and leaf buffers
are also charged to the unit that holds most of their flops.

  power_units.py --power build/so_140/power/instances.tsv --netlist build/so_140/layout/final.v
  power_units.py ... --banks 40     the forty ungated register banks that take the most power
  power_units.py ... --activity A   each clock gate's share of enabled cycles, from the activity file that
                                    the power check read (activity/activity.tcl: toggle rate and duty by pin)
  power_units.py ... --before OTHER/instances.tsv --before-netlist OTHER/final.v

Every instance of the table must be found in the netlist and every flop's clock must reach a port or
a gate; anything else is an error (exit 1), never a silent skip.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r'^sg13g2_(s?dfr|dfr|dll|dlh|sdf)')
GATE = re.compile(r'^sg13g2_(slgcp|lgcp)')
MACRO = re.compile(r'^RM_')
PHYSICAL = re.compile(r'^sg13g2_(fill|decap)')  # physical-only cells, not in the netlist
BUFFER = re.compile(r'^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT'}
CLOCK_PORTS = ('clk', 'pclk')


class Error(Exception):
    pass


def read_netlist(path):
    """instance -> (cell, {pin: net}); the netlist's flat instances."""
    text = open(path).read()
    body = re.search(r'\bmodule\s+\S+.*?;(.*)\bendmodule', text, re.S)
    if not body:
        raise Error(f'{path}: no module')
    insts = {}
    for m in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body.group(1), re.S | re.M):
        cell, name, pins = m.group(1), m.group(2), m.group(3)
        if cell in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        name = name.lstrip('\\')
        conns = {}
        for p in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', pins):
            conns[p.group(1)] = p.group(2).strip().lstrip('\\')
        insts[name] = (cell, conns)
    if not insts:
        raise Error(f'{path}: no instances')
    return insts


def read_power(path):
    rows = {}
    with open(path) as f:
        head = f.readline().rstrip('\n').split('\t')
        if head[:2] != ['instance', 'cell'] or 'total_w' not in head:
            raise Error(f'{path}: unexpected header {head}')
        at = head.index('total_w')
        for number, line in enumerate(f, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(head):
                raise Error(f'{path}:{number}: unparsed line')
            try:
                rows[fields[0]] = (fields[1], float(fields[at]))
            except ValueError:
                raise Error(f'{path}:{number}: unparsed power {fields[at]!r}')
    if not rows:
        raise Error(f'{path}: no instances')
    return rows


def unit_of(name):
    first = name.split('.', 1)[0] if '.' in name else ''
    return first if first.startswith('u_') else '(top, unnamed)'


def bank_of(name):
    """A register's bank: its name without bit indices and the synthesizer's suffixes."""
    name = re.sub(r'\$_?\w*DFF\w*$|\$\w+$', '', name)
    name = re.sub(r'_reg$', '', name)
    return re.sub(r'\[\d+\]', '[]', name)


def classify(power, insts):
    drivers = {}
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if pin in OUTPUTS or (MACRO.match(cell) and pin.startswith('Q')):
                drivers[net] = name
    missing = [n for n, (cell, _) in power.items() if n not in insts and not PHYSICAL.match(cell)]
    if missing:
        raise Error(f'{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}')

    def source(net, seen=0):
        """('gate', gate instance) or ('port', port name); the clock tree's buffers on the way."""
        path = []
        while True:
            if net in CLOCK_PORTS:
                return ('port', net), path
            drv = drivers.get(net)
            if drv is None:
                raise Error(f'clock net {net} has no driver and is not a clock port')
            cell, conns = insts[drv]
            if GATE.match(cell):
                return ('gate', drv), path
            if cell.startswith('sg13g2_tie'):
                return ('tie', drv), path   # a spare cell's clock pin, tied
            if not BUFFER.match(cell):
                raise Error(f'clock net {net} is driven by {drv} ({cell}), neither a buffer nor a gate')
            path.append(drv)
            net = conns.get('A')
            if net is None:
                raise Error(f'clock buffer {drv} has no input')
            seen += 1
            if seen > 200:
                raise Error(f'clock net {net}: loop')

    kind, flop_src, clock_bufs = {}, {}, set()
    below_gate, leaves = set(), set()
    leaf_sinks = collections.defaultdict(collections.Counter)
    for name, (cell, conns) in insts.items():
        if FLOP.match(cell) or GATE.match(cell):
            clock = conns.get('CLK', conns.get('GATE_N', conns.get('GATE') if FLOP.match(cell) else None))
            if clock is None:
                raise Error(f'{name} ({cell}) has no clock pin')
            src, path = source(clock)
            clock_bufs.update(path)
            if src[0] == 'gate':
                below_gate.update(path)
            if path and FLOP.match(cell):
                leaves.add(path[0])
            if FLOP.match(cell):
                flop_src[name] = src
                if path:
                    leaf_sinks[path[0]][unit_of(name)] += 1
    for name, (cell, _) in power.items():
        if name not in insts:
            kind[name] = 'spares, ties and fill'
        elif FLOP.match(cell) and flop_src[name][0] == 'tie':
            kind[name] = 'spares, ties and fill'
        elif FLOP.match(cell):
            kind[name] = 'flops behind a gate' if flop_src[name][0] == 'gate' else 'flops not behind a gate'
        elif GATE.match(cell):
            kind[name] = 'clock gates'
        elif MACRO.match(cell):
            kind[name] = 'macros'
        elif name.startswith('skew'):
            kind[name] = 'capture delay'
        elif name in clock_bufs:
            kind[name] = 'clock tree'
        elif name.startswith('reset_tree'):
            kind[name] = 'reset tree'
        elif name.startswith('spare') or 'tie' in cell:
            kind[name] = 'spares, ties and fill'
        else:
            kind[name] = 'combinational'
    leaf_unit = {b: c.most_common(1)[0][0] for b, c in leaf_sinks.items()}
    tree = {b: ('leaf' if b in leaves else 'trunk', 'below a gate' if b in below_gate else 'from the port')
            for b in clock_bufs}
    return kind, flop_src, leaf_unit, tree


KINDS = ['flops behind a gate', 'flops not behind a gate', 'clock gates', 'clock tree', 'capture delay',
         'reset tree', 'combinational', 'macros', 'spares, ties and fill']


def summarize(power_path, netlist_path):
    power = read_power(power_path)
    insts = read_netlist(netlist_path)
    kind, flop_src, leaf_unit, tree = classify(power, insts)
    clock = collections.defaultdict(lambda: [0, 0.0])
    by_kind = collections.Counter()
    count_kind = collections.Counter()
    units = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: [0, 0.0, ''])
    for name, (cell, watts) in power.items():
        mw = watts * 1e3
        k = kind[name]
        by_kind[k] += mw
        count_kind[k] += 1
        u = unit_of(name)
        if k in ('flops behind a gate', 'flops not behind a gate'):
            units[u]['flops'] += 1
            units[u]['gated'] += k == 'flops behind a gate'
            units[u]['flop_mw'] += mw
            units[u]['mw'] += mw
            if k == 'flops not behind a gate':
                b = banks[bank_of(name)]
                b[0] += 1
                b[1] += mw
        elif k in ('clock tree', 'capture delay'):
            place, side = tree.get(name, ('chain', 'capture delay'))
            entry = clock[(cell, place, side)]
            entry[0] += 1
            entry[1] += mw
            if k == 'clock tree' and name in leaf_unit:
                units[leaf_unit[name]]['leaf_mw'] += mw
        elif k != 'macros':
            units[u]['mw'] += mw
    gates = collections.defaultdict(lambda: [0, 0.0])
    for name, (what, gate) in flop_src.items():
        if what == 'gate' and name in power:
            gates[gate][0] += 1
            gates[gate][1] += power[name][1] * 1e3
    return dict(total=sum(by_kind.values()), by_kind=by_kind, count_kind=count_kind, units=units, banks=banks,
                clock=clock, gates=gates)


def read_activity(path):
    """pin -> toggle rate, from lines set "::so::activity(PIN)" {RATE DUTY}"""
    rates = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            m = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line.strip())
            if not m and rates and line.startswith('foreach '):
                break   # the loop that applies the table follows it
            if not m:
                raise Error(f'{path}:{number}: unparsed line')
            rates[m.group(1).replace('\\', '')] = float(m.group(2))
    return rates


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--power', required=True)
    ap.add_argument('--netlist', required=True)
    ap.add_argument('--before')
    ap.add_argument('--before-netlist')
    ap.add_argument('--banks', type=int, default=0)
    ap.add_argument('--activity')
    args = ap.parse_args()
    try:
        now = summarize(args.power, args.netlist)
        before = summarize(args.before, args.before_netlist) if args.before else None
    except (Error, OSError) as e:
        print(f'power_units: {e}', file=sys.stderr)
        return 1

    def col(value, old):
        return f'{value:9.3f}' + (f' {value - old:+8.3f}' if before is not None else '')

    print(f'total {now["total"]:.3f} mW' + (f' (before {before["total"]:.3f} mW)' if before else ''))
    print()
    print(f'{"kind":26s} {"cells":>7s} {"mW":>9s}' + ('   change' if before else ''))
    for k in KINDS:
        old = before['by_kind'][k] if before else 0
        print(f'{k:26s} {now["count_kind"][k]:7d} {col(now["by_kind"][k], old)}')
    print()
    print(f'{"unit":18s} {"flops":>6s} {"gated":>6s} {"share":>6s} {"flop mW":>9s} {"leaf mW":>8s} '
          f'{"unit mW":>9s}' + ('   change' if before else ''))
    total_flops = total_gated = 0
    for u in sorted(now['units'], key=lambda u: -now['units'][u]['mw'] - now['units'][u]['leaf_mw']):
        c = now['units'][u]
        total_flops += c['flops']
        total_gated += c['gated']
        share = 100.0 * c['gated'] / c['flops'] if c['flops'] else 0.0
        old = before['units'][u]['mw'] if before and u in before['units'] else 0.0
        print(f'{u:18s} {c["flops"]:6d} {c["gated"]:6d} {share:5.1f}% {c["flop_mw"]:9.3f} {c["leaf_mw"]:8.3f} '
              f'{col(c["mw"], old)}')
    print(f'{"all flops":18s} {total_flops:6d} {total_gated:6d} {100.0 * total_gated / total_flops:5.1f}%')
    print('(unit mW: the unit\'s flops, gates and named logic; leaf mW: the clock tree\'s leaf buffers whose '
          'flops are mostly the unit\'s, counted under clock tree above)')
    print()
    print('clock tree and capture delay by cell')
    for (cell, place, side), (n, mw) in sorted(now['clock'].items(), key=lambda kv: -kv[1][1]):
        print(f'  {cell:24s} {place:6s} {side:14s} {n:6d} {mw:8.3f} mW')
    if args.activity:
        try:
            rates = read_activity(args.activity)
            print()
            print('clock gates: share of cycles enabled at the workload (GCLK against CLK toggles), flops, flop mW')
            for gate, (n, mw) in sorted(now['gates'].items()):
                clock, gated = rates.get(gate + '.CLK'), rates.get(gate + '.GCLK')
                if not clock or gated is None:
                    raise Error(f'no activity for {gate}.CLK or .GCLK')
                print(f'  {100.0 * gated / clock:7.3f}% {n:5d} {mw:8.3f}  {gate}')
        except (Error, OSError) as e:
            print(f'power_units: {e}', file=sys.stderr)
            return 1
    if args.banks:
        print()
        print(f'ungated banks by power (first {args.banks})')
        for name, (n, mw, _) in sorted(now['banks'].items(), key=lambda kv: -kv[1][1])[:args.banks]:
            print(f'  {mw:8.3f} mW {n:5d} flops {1000 * mw / n:6.2f} uW/flop  {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
