#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import os
import re
import sys


# Unmatched rows allowed in a join of the whole design or of activity, as a fraction of its
# rows. Tree cells, registers and gates must all have a power row.
JOIN_TOLERANCE = 0.001
LOW_ACTIVITY = 0.05
CLOCK_SLEW_LIMIT = 0.150                 # ns at a clock pin, typical corner


class InputError(Exception):
    pass


def fail(message):
    print(f'POWER-ANALYSIS-ERROR: {message}', file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f'missing input {path}')
    return path


# INPUT FILES

def read_tsv(path, columns):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:len(columns)] != columns:
            raise InputError(f'{path}:1: header {header} is not {columns}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise InputError(f'{path}:{number}: {len(fields)} fields, {len(header)} expected')
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f'{path}: no rows')
    return rows


def number(path, row, key):
    try:
        return float(row[key])
    except ValueError:
        raise InputError(f'{path}: {key} of {row} is not a number')


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    pins = {}
    with open(need(path)) as handle:
        for number_, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            # The file ends with the loop that applies the figures to the timer's pins.
            if pins and line.startswith('foreach {objects setter}'):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f'{path}:{number_}: cannot parse {line[:80]!r}')
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                pins[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f'{path}:{number_}: bad figures in {line[:80]!r}')
    if not pins:
        raise InputError(f'{path}: no activity lines')
    return pins


def liberty_cell(text, name):
    start = text.find(f'cell ({name})')
    if start < 0:
        start = text.find(f'cell ("{name}")')
    if start < 0:
        raise InputError(f'no cell {name} in the Liberty')
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise InputError(f'unterminated cell {name} in the Liberty')


def liberty_table(block, kind):
    match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\((.*?)\);', block, re.S)
    if not match:
        raise InputError(f'no {kind} table')
    index_1 = [float(value) for value in match.group(1).split(',')]
    index_2 = [float(value) for value in match.group(2).split(',')]
    values = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return index_1, index_2, values


def interpolate(table, x, y):
    index_1, index_2, values = table

    def bracket(axis, value):
        position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[position - 1], axis[position]
        return position - 1, position, (value - low) / (high - low)

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    bottom = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    top = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return bottom + (top - bottom) * fx


class Buffer:
    def __init__(self, text, name):
        block = liberty_cell(text, name)
        pin_a = re.search(r'pin \(A\)\s*\{.*?\bcapacitance : ([0-9.eE+-]+);', block, re.S)
        if not pin_a or 'pin (X)' not in block or 'internal_power' not in block:
            raise InputError(f'cell {name} in the Liberty has no pin A capacitance, pin X or internal power')
        pin_x = block[block.index('pin (X)'):]
        power = pin_x[pin_x.index('internal_power'):]
        self.name = name
        self.input_cap = float(pin_a.group(1))
        self.max_cap = float(re.search(r'max_capacitance : ([0-9.eE+-]+);', pin_x).group(1))
        self.rise_power = liberty_table(power, 'rise_power')
        self.fall_power = liberty_table(power, 'fall_power')
        self.rise_transition = liberty_table(pin_x, 'rise_transition')
        self.fall_transition = liberty_table(pin_x, 'fall_transition')

    def transition(self, slew, load):
        return max(interpolate(self.rise_transition, slew, load), interpolate(self.fall_transition, slew, load))

    def energy(self, slew, load):
        return (interpolate(self.rise_power, slew, load) + interpolate(self.fall_power, slew, load)) / 2


# TABLES

def table(title, columns, rows):
    print(f'\n{title}')
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(column)] + [len(row[k]) for row in cells]) for k, column in enumerate(columns)]
    print('  '.join(column.ljust(widths[k]) for k, column in enumerate(columns)))
    for row in cells:
        print('  '.join(value.rjust(widths[k]) if k else value.ljust(widths[k]) for k, value in enumerate(row)))


def mw(watts):
    return f'{watts * 1e3:.3f}'


def check_join(name, total, unmatched, tolerance=JOIN_TOLERANCE):
    allowed = int(total * tolerance)
    print(f'join {name}: {total} rows, {len(unmatched)} unmatched (at most {allowed})')
    if len(unmatched) > allowed:
        fail(f'join {name}: {len(unmatched)} of {total} unmatched, first {sorted(unmatched)[:5]}')


def register_group(name):
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'\[[0-9]+\]$', '', name)
    if name.startswith('spare_'):
        name = re.sub(r'_[0-9]+_sg13g2_.*$', '', name) + ' (spare flops)'
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dump', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--liberty', required=True)
    arguments = parser.parse_args()

    try:
        tree = read_tsv(os.path.join(arguments.dump, 'tree.tsv'),
                        ['instance', 'cell', 'kind', 'clock', 'level', 'driver', 'fanout', 'wire_um',
                         'load_ff', 'wire_ff', 'input_slew_ns', 'gate', 'output_net'])
        sinks = read_tsv(os.path.join(arguments.dump, 'registers.tsv'),
                         ['instance', 'cell', 'kind', 'pin', 'clock', 'clock_net', 'driver', 'gate', 'level'])
        gates = read_tsv(os.path.join(arguments.dump, 'gates.tsv'),
                         ['gate', 'clock', 'level', 'outer_gate', 'enable_net', 'test_net', 'registers',
                          'macros', 'tree_cells', 'register_groups'])
        holds = read_tsv(os.path.join(arguments.dump, 'hold.tsv'),
                         ['instance', 'cell', 'origin', 'on_clock_tree', 'input_net', 'output_net', 'fanout',
                          'wire_um', 'load_ff'])
        pins = read_tsv(os.path.join(arguments.dump, 'pins.tsv'), ['instance', 'cell', 'pin', 'direction', 'net'])
        database_cells = read_tsv(os.path.join(arguments.dump, 'cells.tsv'), ['instance', 'cell'])
        power_rows = read_tsv(arguments.instances,
                              ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'])
        activity = read_activity(arguments.activity)
        with open(need(arguments.report)) as handle:
            figures = json.load(handle)['figures']
        with open(need(arguments.liberty)) as handle:
            liberty = handle.read()
        buffers = {name: Buffer(liberty, name) for name in ('sg13g2_buf_4', 'sg13g2_buf_8', 'sg13g2_buf_16')}
        voltage = float(re.search(r'nom_voltage : ([0-9.]+);', liberty).group(1))
        power = {}
        for row in power_rows:
            power[row['instance']] = {key: number(arguments.instances, row, key + '_w')
                                      for key in ('internal', 'switching', 'leakage', 'total')}
            power[row['instance']]['cell'] = row['cell']
        for row in tree + holds:
            for key in ('wire_um', 'load_ff', 'fanout'):
                number('dump', row, key)
    except InputError as error:
        fail(str(error))

    # SIGN-OFF GROUPS
    keys = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
            'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns']
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f'{arguments.report}: no figures {missing}')
    table('SIGN-OFF GROUPS (typical corner, as reported)', ['figure', 'value'],
          [[key, f'{figures[key]:.4f}' if key != 'workload_ns' else f'{figures[key]:,.3f}'] for key in keys])
    total = sum(entry['total'] for entry in power.values())
    print(f'instances.tsv total {total * 1e3:.4f} mW')
    if abs(total * 1e3 - figures['power_mw']) > 1e-4 * figures['power_mw']:
        fail(f'instances.tsv totals {total * 1e3:.4f} mW against power_mw {figures["power_mw"]:.4f}')
    clock_rate = activity.get('clk_core', (0, 0))[0]
    if clock_rate <= 0:
        fail('no clk_core activity')

    # JOINS
    cells_of = {row['instance']: row['cell'] for row in database_cells}
    check_join('power rows to database cells', len(power), set(power) - set(cells_of))
    check_join('database cells to power rows', len(cells_of), set(cells_of) - set(power))
    check_join('power rows of another cell', len(power),
               {name for name, entry in power.items() if name in cells_of and cells_of[name] != entry['cell']}, 0)
    check_join('tree cells to power rows', len(tree), {row['instance'] for row in tree} - set(power), 0)
    registers = [row for row in sinks if row['kind'] == 'register']
    check_join('registers and macros to power rows', len(sinks),
               {row['instance'] for row in sinks if row['kind'] != 'other'} - set(power), 0)
    check_join('hold cells to power rows', len(holds), {row['instance'] for row in holds} - set(power), 0)
    check_join('tree input pins to activity', len(tree),
               {row['instance'] for row in tree if f'{row["instance"]}.{"CLK" if row["kind"] == "gate" else "A"}'
                not in activity})
    check_join('register clock and Q pins to activity', len(registers),
               {row['instance'] for row in registers
                if f'{row["instance"]}.CLK' not in activity or f'{row["instance"]}.Q' not in activity})
    check_join('gate enables to activity', len(gates), {row['gate'] for row in gates if f'{row["gate"]}.GATE' not in activity})

    def toggles(instance, pin):
        return activity.get(f'{instance}.{pin}', (0.0, 0.0))[0]

    # CLOCK TREE STRUCTURE
    tree_by_name = {row['instance']: row for row in tree}
    check_join('tree and sink drivers to tree cells or clock ports', len(tree) + len(sinks),
               {row['instance'] for row in tree + sinks
                if row['driver'] not in tree_by_name and row['driver'] not in ('clk_core', 'clk_reg')}, 0)
    children = collections.defaultdict(list)
    for row in tree:
        children[row['driver']].append(row['instance'])
    sinks_below = collections.defaultdict(list)
    for row in sinks:
        sinks_below[row['driver']].append(row['instance'])
    for row in tree:
        if int(row['fanout']) == 0 or row['output_net'] == 'none':
            row['role'] = 'dummy load'
        elif row['kind'] == 'gate':
            row['role'] = 'clock gate'
        elif row['kind'] == 'delay':
            row['role'] = 'delay cell'
        elif not any(int(tree_by_name[child]['fanout']) > 0 for child in children[row['instance']]):
            row['role'] = 'leaf'
        else:
            row['role'] = 'inner'

    # Every sink below each tree cell, for the pro-rata share of tree power.
    all_below = {}
    for row in sorted(tree, key=lambda item: -int(item['level'])):
        below = list(sinks_below[row['instance']])
        for child in children[row['instance']]:
            below.extend(all_below[child])
        all_below[row['instance']] = below
    gate_below = {}
    for row in sorted(tree, key=lambda item: -int(item['level'])):
        gate_below[row['instance']] = row['kind'] == 'gate' or any(gate_below[child] for child in children[row['instance']])
    tree_share = collections.defaultdict(float)
    for row in tree:
        below = [name for name in all_below[row['instance']] if name in power]
        for name in below:
            tree_share[name] += power[row['instance']]['total'] / len(below)

    # POWER BY UNIT
    def unit_of_name(name):
        if name in tree_by_name:
            return 'clock tree'
        if name.startswith('spare_'):
            return 'spare cells'
        if name.startswith('u_'):
            return name.split('.')[0]
        return None

    # Unnamed logic goes to the unit of the nearest named cell that it feeds, else to the unit
    # that drives it. Scan, reset and clock pins and nets of more than 64 loads are left out,
    # so that the chains and the reset tree do not pull logic across units.
    skipped_pins = {'SCD', 'SCE', 'RESET_B', 'CLK', 'A_CLK', 'GATE'}
    net_loads = collections.Counter(row['net'] for row in pins if row['direction'] == 'input')
    clock_nets = {row['output_net'] for row in tree} | {row['clock_net'] for row in sinks}
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    loads_of = collections.defaultdict(list)
    for row in pins:
        net = row['net']
        if net in clock_nets or net_loads[net] > 64:
            continue
        if row['direction'] == 'output':
            driver_of[net] = row['instance']
        elif row['pin'] not in skipped_pins:
            inputs_of[row['instance']].append(net)
            loads_of[net].append(row['instance'])
    unit = {}
    named = set()
    for name in power:
        found = unit_of_name(name)
        if found:
            unit[name] = found
            named.add(name)
    queue = collections.deque(sorted(name for name in named if unit[name].startswith('u_')))
    while queue:
        name = queue.popleft()
        for net in inputs_of[name]:
            source = driver_of.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    outputs = collections.defaultdict(list)
    for net, source in driver_of.items():
        outputs[source].append(net)
    queue = collections.deque(sorted(name for name in unit if unit[name].startswith('u_')))
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            for load in loads_of[net]:
                if load not in unit:
                    unit[load] = unit[name]
                    queue.append(load)
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, entry in power.items():
        if entry['cell'].startswith('sg13g2_fill'):
            continue
        key = unit.get(name, 'top level')
        by_unit[key][0] += 1
        by_unit[key][1 if name in named else 2] += entry['total']
    rows = []
    for key, (count, own, attributed) in sorted(by_unit.items(), key=lambda item: -(item[1][1] + item[1][2])):
        rows.append([key, count, mw(own), mw(attributed), mw(own + attributed), f'{(own + attributed) / total * 100:.1f}%'])
    table('POWER BY UNIT (named cells by prefix, unnamed logic by connectivity)',
          ['unit', 'cells', 'named mW', 'attributed mW', 'total mW', 'share'], rows)

    # CLOCK TREE BY LEVEL, CELL AND ROLE
    def tree_rows(key):
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for row in tree:
            entry = power[row['instance']]
            group = groups[key(row)]
            group[0] += 1
            group[1] += float(row['wire_um'])
            group[2] += entry['internal']
            group[3] += entry['switching']
            group[4] += entry['total']
        return groups

    for title, key, order in (
            ('CLOCK TREE BY CLOCK', lambda row: row['clock'], lambda item: item[0]),
            ('CLOCK TREE BY LEVEL', lambda row: (row['clock'], int(row['level'])), lambda item: item[0]),
            ('CLOCK TREE BY CELL', lambda row: row['cell'], lambda item: -item[1][4]),
            ('CLOCK TREE BY ROLE', lambda row: (row['role'], row['cell']), lambda item: -item[1][4])):
        groups = tree_rows(key)
        rows = []
        for name, (count, wire, internal, switching, whole) in sorted(groups.items(), key=order):
            label = ' '.join(str(part) for part in name) if isinstance(name, tuple) else name
            rows.append([label, count, f'{wire:,.0f}', mw(internal), mw(switching), mw(whole)])
        sums = [sum(column) for column in zip(*groups.values())]
        rows.append(['all', sums[0], f'{sums[1]:,.0f}', mw(sums[2]), mw(sums[3]), mw(sums[4])])
        table(title, ['group', 'cells', 'wire um', 'internal mW', 'switching mW', 'total mW'], rows)
    tree_total = sum(power[row['instance']]['total'] for row in tree)
    print(f'clock tree total {tree_total * 1e3:.3f} mW, sign-off clock group {figures["clock_power_mw"]:.3f} mW')
    # A tree cell that the walk missed shows here first.
    if abs(tree_total * 1e3 - figures['clock_power_mw']) > 0.005 * figures['clock_power_mw']:
        fail('the clock tree found differs from the sign-off clock group by more than 0.5%')

    # CLOCK GATES
    sink_power = collections.defaultdict(float)
    for row in registers:
        sink_power[row['gate']] += power[row['instance']]['total']
    subtree_power = collections.defaultdict(float)
    for row in tree:
        subtree_power[row['gate']] += power[row['instance']]['total']
    rows = []
    for row in sorted(gates, key=lambda item: -(sink_power[item['gate']] + subtree_power[item['gate']]
                                                + power[item['gate']]['total'])):
        name = row['gate']
        clock_in = toggles(name, 'CLK')
        gated = toggles(name, 'GCLK')
        enable_toggles, enable_duty = activity.get(f'{name}.GATE', (0.0, 0.0))
        own = power[name]['total']
        cycles = figures['workload_ns'] * activity[row['clock']][0] / 2e9
        runs = enable_toggles * figures['workload_ns'] / 2e9
        rows.append([name, row['clock'], row['registers'], row['macros'], row['tree_cells'],
                     f'{enable_duty:.4f}', f'{gated / clock_in if clock_in else 0:.4f}',
                     f'{enable_duty * cycles / runs:,.0f}' if runs else '-',
                     mw(sink_power[name]), mw(subtree_power[name] + own), row['enable_net']])
    table('CLOCK GATES (enable duty from GATE, GCLK toggles over CLK toggles)',
          ['gate', 'clock', 'registers', 'macros', 'tree cells', 'enable duty', 'GCLK/CLK', 'mean run cycles',
           'registers mW', 'gate and subtree mW', 'enable net'], rows)

    kinds = collections.defaultdict(lambda: {'gates': 0, 'registers': 0, 'duty': [], 'sinks': 0.0, 'tree': 0.0})
    for row in gates:
        name = row['gate']
        if re.fullmatch(r'_[0-9]+_', name):
            kind = f'inferred by synthesis ({row["clock"]})'
        else:
            kind = re.sub(r'\[[0-9]+\]', '[*]', name.replace('.u_icg', ''))
            kind = re.sub(r'^u_(dec_bank|rsp_bank|hdr_buf)[0-9]', r'u_\1*', kind)
        entry = kinds[kind]
        entry['gates'] += 1
        entry['registers'] += int(row['registers'])
        entry['duty'].append(activity[f'{name}.GATE'][1])
        entry['sinks'] += sink_power[name]
        entry['tree'] += subtree_power[name] + power[name]['total']
    rows = [[kind, entry['gates'], entry['registers'], f'{min(entry["duty"]):.4f}', f'{max(entry["duty"]):.4f}',
             mw(entry['sinks']), mw(entry['tree'])]
            for kind, entry in sorted(kinds.items(), key=lambda item: -(item[1]['sinks'] + item[1]['tree']))]
    table('CLOCK GATES BY KIND', ['kind', 'gates', 'registers', 'lowest duty', 'highest duty', 'registers mW',
                                  'gates and subtrees mW'], rows)

    # UNGATED REGISTERS
    groups = collections.defaultdict(lambda: {'bits': 0, 'clock': 0.0, 'q': 0.0, 'power': 0.0, 'tree': 0.0,
                                              'domain': ''})
    low = {'bits': 0, 'power': 0.0, 'tree': 0.0}
    for row in registers:
        if row['gate'] != 'none':
            continue
        name = row['instance']
        clock_pin = toggles(name, 'CLK')
        edges = clock_pin / 2
        q_per_edge = toggles(name, 'Q') / edges if edges else 0.0
        group = groups[register_group(name)]
        group['bits'] += 1
        group['clock'] += clock_pin
        group['q'] += q_per_edge
        group['power'] += power[name]['total']
        group['tree'] += tree_share[name]
        group['domain'] = row['clock']
        if q_per_edge < LOW_ACTIVITY:
            low['bits'] += 1
            low['power'] += power[name]['total']
            low['tree'] += tree_share[name]
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]['power']):
        rate = activity[group['domain']][0]
        rows.append([name, group['domain'], group['bits'], f'{group["clock"] / group["bits"] / rate:.3f}',
                     f'{group["q"] / group["bits"]:.4f}', mw(group['power']), mw(group['tree'])])
    table('UNGATED REGISTERS (clock toggles over the port\'s, Q toggles per rising clock edge, '
          'tree mW pro rata by sinks)', ['register', 'clock', 'bits', 'clock activity', 'Q per edge', 'mW',
                                         'tree mW'], rows)
    ungated_bits = sum(group['bits'] for group in groups.values())
    ungated_power = sum(group['power'] for group in groups.values())
    print(f'ungated registers: {ungated_bits} bits, {ungated_power * 1e3:.3f} mW, tree share '
          f'{sum(group["tree"] for group in groups.values()) * 1e3:.3f} mW')
    print(f'ungated registers with Q under {LOW_ACTIVITY:.0%} of edges: {low["bits"]} bits, '
          f'{low["power"] * 1e3:.3f} mW, tree share {low["tree"] * 1e3:.3f} mW')
    quiet = {row['instance'] for row in registers if row['gate'] == 'none'
             and toggles(row['instance'], 'Q') < LOW_ACTIVITY * toggles(row['instance'], 'CLK') / 2}
    ungated = {row['instance'] for row in registers if row['gate'] == 'none'}
    for label, members in (('ungated registers', ungated), ('ungated registers under 5%', quiet)):
        own_tree = [row for row in tree if row['gate'] == 'none' and not gate_below[row['instance']]
                    and all_below[row['instance']] and set(all_below[row['instance']]) <= members]
        print(f'tree cells that clock {label} alone: {len(own_tree)}, '
              f'{sum(power[row["instance"]]["total"] for row in own_tree) * 1e3:.3f} mW')
    gated_bits = sum(1 for row in registers if row['gate'] != 'none')
    print(f'gated registers: {gated_bits} bits, {sum(sink_power[row["gate"]] for row in gates) * 1e3:.3f} mW')

    # SPARE FLOPS
    spares = [row for row in registers if row['instance'].startswith('spare_')]
    spare_only = [row for row in tree if all_below[row['instance']]
                  and all(name.startswith('spare_') for name in all_below[row['instance']])]
    print(f'spare flops: {len(spares)}, {sum(power[row["instance"]]["total"] for row in spares) * 1e3:.3f} mW, '
          f'tree share {sum(tree_share[row["instance"]] for row in spares) * 1e3:.3f} mW, '
          f'{len(spare_only)} tree cells serve spares alone '
          f'({sum(power[row["instance"]]["total"] for row in spare_only) * 1e3:.3f} mW)')

    # SRAMS
    rows = []
    for row in sinks:
        if row['kind'] != 'macro':
            continue
        name = row['instance']
        duty = [activity.get(f'{name}.{pin}', (None, None))[1] for pin in ('A_MEN', 'A_REN', 'A_WEN')]
        if None in duty:
            fail(f'no A_MEN, A_REN or A_WEN activity for {name}')
        entry = power[name]
        rows.append([name, entry['cell'].replace('RM_IHPSG13_1P_', ''), f'{duty[0]:.4f}', f'{duty[1]:.4f}',
                     f'{duty[2]:.4f}', f'{toggles(name, "A_MEN") / clock_rate * 2:.4f}', mw(entry['internal']),
                     mw(entry['switching']), mw(entry['total'])])
    rows.sort(key=lambda item: -float(item[-1]))
    table('SRAMS (enable duty, A_MEN toggles per cycle)',
          ['macro', 'master', 'A_MEN duty', 'A_REN duty', 'A_WEN duty', 'A_MEN per cycle', 'internal mW',
           'switching mW', 'total mW'], rows)
    print(f'macros total {sum(float(row[-1]) for row in rows):.3f} mW, sign-off macro group '
          f'{figures["macro_power_mw"]:.3f} mW')

    # HOLD DELAY CELLS
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for row in holds:
        entry = power[row['instance']]
        group = groups[(row['origin'], row['cell'])]
        group[0] += 1
        group[1] += entry['internal']
        group[2] += entry['switching']
        group[3] += entry['leakage']
        group[4] += entry['total']
        group[5] += float(row['wire_um'])
    rows = [[origin, cell, count, mw(internal), mw(switching), mw(leakage), mw(whole),
             f'{whole / total * 100:.2f}%', f'{wire:,.0f}']
            for (origin, cell), (count, internal, switching, leakage, whole, wire) in sorted(groups.items())]
    table('HOLD AND DELAY CELLS', ['origin', 'cell', 'count', 'internal mW', 'switching mW', 'leakage mW',
                                   'total mW', 'share', 'output wire um'], rows)

    # LEAF BUFFER SIZE
    # Liberty internal energy at each leaf's own input slew and load, and the input capacitance
    # that its driver sees. The output slew that a smaller leaf gives the registers, and their
    # clock-pin energy at that slew, are not modelled.
    leaves = [row for row in tree if row['role'] == 'leaf' and row['cell'] == 'sg13g2_buf_16']
    present = buffers['sg13g2_buf_16']
    actual = sum(power[row['instance']]['internal'] for row in leaves)
    modelled = sum(toggles(row['instance'], 'A') * present.energy(float(row['input_slew_ns']),
                                                                  float(row['load_ff']) / 1e3) * 1e-12
                   for row in leaves)
    print(f'\nleaf buf_16: {len(leaves)}, internal {actual * 1e3:.3f} mW in the sign-off run, '
          f'{modelled * 1e3:.3f} mW from the Liberty tables (ratio {actual / modelled:.3f})')
    def saving(choose):
        internal = 0.0
        switching = 0.0
        over_cap = 0
        over_slew = 0
        worst = 0.0
        for row in leaves:
            rate = toggles(row['instance'], 'A')
            slew = float(row['input_slew_ns'])
            load = float(row['load_ff']) / 1e3
            smaller = choose(slew, load)
            internal += rate * (present.energy(slew, load) - smaller.energy(slew, load)) * 1e-12
            switching += 0.5 * rate * (present.input_cap - smaller.input_cap) * 1e-12 * voltage ** 2
            over_cap += load > smaller.max_cap
            edge = smaller.transition(slew, load)
            over_slew += edge > CLOCK_SLEW_LIMIT
            worst = max(worst, edge)
        return [mw(internal), mw(switching), mw(internal + switching), over_cap, over_slew, f'{worst:.3f}']

    def smallest(slew, load):
        for name in ('sg13g2_buf_4', 'sg13g2_buf_8'):
            if buffers[name].transition(slew, load) <= CLOCK_SLEW_LIMIT and load <= buffers[name].max_cap:
                return buffers[name]
        return present

    rows = [[name, len(leaves)] + saving(lambda slew, load, cell=buffers[name]: cell)
            for name in ('sg13g2_buf_8', 'sg13g2_buf_4')]
    rows.append([f'smallest within {CLOCK_SLEW_LIMIT * 1e3:.0f} ps', len(leaves)] + saving(smallest))
    mix = collections.Counter(smallest(float(row['input_slew_ns']), float(row['load_ff']) / 1e3).name
                              for row in leaves)
    table('LEAF BUFFERS AS A SMALLER CELL (estimate, typical Liberty, output edge at the leaf pin)',
          ['cell', 'leaves', 'internal saved mW', 'driver switching saved mW', 'saved mW', 'over max cap',
           f'over {CLOCK_SLEW_LIMIT * 1e3:.0f} ps', 'worst edge ns'], rows)
    print('smallest within the limit: ' + ', '.join(f'{count} {name}' for name, count in sorted(mix.items())))


if __name__ == '__main__':
    main()
