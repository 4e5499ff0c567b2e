#!/usr/bin/env python3
"""Map a netlist patch onto the spare cells of a routed database."""
import argparse
import itertools
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

KIT = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.ref')
CELL_LIBERTY = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')
FANOUT_LIMIT = 8
TIE_REACH = 50.0
MAX_COST = 3
TIE_LEVELS = {'sg13g2_tielo': ('L_LO', 0), 'sg13g2_tiehi': ('L_HI', 1)}


class MapError(Exception):
    pass


# EDIT FILE

def braced(text):
    return re.findall(r'\{([^}]*)\}|(\S+)', text)


def read_edits(path):
    edit = {'nets': [], 'cells': {}, 'registers': {}, 'connects': [], 'disconnects': [], 'removed': []}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = [a or b for a, b in braced(line)]
        command, args = words[0], words[1:]
        if command == 'eco_new_net':
            edit['nets'].append(args[0])
        elif command == 'eco_new_cell':
            edit['cells'][args[0]] = args[1]
        elif command == 'eco_new_register':
            edit['registers'][args[0]] = (args[1], args[2])
        elif command == 'eco_connect':
            edit['connects'].append(tuple(args))
        elif command == 'eco_disconnect':
            edit['disconnects'].append(tuple(args))
        elif command == 'eco_remove_cell':
            edit['removed'].append(args[0])
        else:
            raise MapError(f'unknown edit command {command}')
    return edit


# DATABASE CELLS

class Database:
    def __init__(self, path):
        self.cells = {}        # name to (master, x, y)
        self.pins = {}         # spare or tie cell to {pin: net}
        self.clocks = {}       # flop to clock port
        self.drivers = {}      # net to driving cell or port
        self.loads = {}        # net to load count
        self.load_cells = {}   # net in a buffer tree to its loads
        self.buffered = {}     # buffer output net to its input net
        self.wires = {}        # net in a buffer tree to its Metal2 and Metal3 segments
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            if kind == 'cell':
                self.cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == 'pin':
                self.pins.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif kind == 'clock':
                self.clocks[fields[1]] = fields[2]
            elif kind == 'net':
                self.drivers[fields[1]] = fields[2]
                self.loads[fields[1]] = int(fields[3])
            elif kind == 'load':
                self.load_cells.setdefault(fields[1], []).append(fields[2])
            elif kind == 'buffer':
                self.buffered[fields[3]] = fields[2]
            elif kind == 'wire':
                self.wires.setdefault(fields[1], []).append(tuple(float(field) for field in fields[2:6]))
            else:
                raise MapError(f'{path}: unknown line {kind}')
        if not self.cells:
            raise MapError(f'{path}: no cells')

    def root(self, net):
        net = unescape(net)
        for _ in range(64):
            if net not in self.buffered:
                return net
            net = self.buffered[net]
        raise MapError(f'buffer loop at {net}')

    def copies(self):
        trees = {}
        for net in set(self.buffered) | set(self.buffered.values()):
            trees.setdefault(self.root(net), []).append(net)
        return trees

    def net_distance(self, net, point):
        if net in self.wires:
            x, y = point
            return min(math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) for x0, y0, x1, y1 in self.wires[net])
        cells = list(self.load_cells.get(net, []))
        driver = self.drivers.get(net, '')
        if driver and not driver.startswith('port '):
            cells.append(driver)
        places = [place for place in (self.place(cell) for cell in cells) if place]
        return min((math.dist(place, point) for place in places), default=math.inf)

    def place(self, name):
        name = unescape(name)
        return self.cells[name][1:] if name in self.cells else None

    def free_spares(self, cells):
        # A spare gate is free while its output is open, and a spare flop, whose output stays on
        # its scan chain, while its data input is on a tie cell.
        ties = {net for net, _, _ in self.tie_nets()}
        free = {}
        for name, pins in self.pins.items():
            if not name.startswith('spare_'):
                continue
            master = self.cells[name][0]
            cell = cells.get(master)
            if cell is None:
                continue
            if cell.kind == 'flop':
                if pins.get('D') not in ties:
                    continue
            elif any(pins.get(pin) for pin in cell.outputs):
                continue
            free.setdefault(master, []).append(name)
        return free

    def tie_nets(self):
        ties = []
        for name, pins in self.pins.items():
            master = self.cells[name][0]
            if master in TIE_LEVELS:
                pin, level = TIE_LEVELS[master]
                if pins.get(pin):
                    ties.append((pins[pin], level, self.cells[name][1:]))
        return ties


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']')


# FUNCTIONS AS TRUTH TABLES

def table(node, values, mask):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return mask if node[1] else 0
    if kind == 'not':
        return mask ^ table(node[1], values, mask)
    left = table(node[1], values, mask)
    right = table(node[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def input_tables(count):
    rows = 1 << count
    mask = (1 << rows) - 1
    tables = []
    for index in range(count):
        bits = 0
        for row in range(rows):
            if row >> index & 1:
                bits |= 1 << row
        tables.append(bits)
    return tables, mask


def output_of(cell):
    if len(cell.outputs) != 1:
        raise MapError(f'{cell.name} has {len(cell.outputs)} outputs')
    return next(iter(cell.outputs.items()))


# COMPOSITION SEARCH
# Trees of spare gates, cheapest first: each pin of a gate takes a target input, a constant or
# the output of a smaller tree. A tree is (master, {pin: leaf or tree}), a leaf ('in', index)
# or ('const', level).

def compositions(target, inputs, kinds, cells, available, limit=64):
    tables, mask = input_tables(len(inputs))
    goal = table(target, dict(zip(inputs, tables)), mask)
    by_cost = [{}]
    for index, bits in enumerate(tables):
        by_cost[0].setdefault(bits, ('in', index))
    by_cost[0].setdefault(0, ('const', 0))
    by_cost[0].setdefault(mask, ('const', 1))
    if goal in by_cost[0]:
        raise MapError('the gate is a wire or a constant, not a spare gate')
    known = set(by_cost[0])
    found = 0
    for cost in range(1, MAX_COST + 1):
        level = {}
        for master in kinds:
            cell = cells[master]
            pins = cell.inputs
            _, function = output_of(cell)
            for split in splits(cost - 1, len(pins)):
                pools = [list(by_cost[part].items()) for part in split]
                for choice in itertools.product(*pools):
                    bits = table(function, {pin: item[0] for pin, item in zip(pins, choice)}, mask)
                    if bits in known or bits in level:
                        continue
                    tree = (master, {pin: item[1] for pin, item in zip(pins, choice)})
                    if bits == goal:
                        masters = [node[0] for node in tree_cells(tree)]
                        if all(masters.count(kind) <= available[kind] for kind in set(masters)):
                            yield tree
                            found += 1
                            if found >= limit:
                                return
                        continue
                    level[bits] = tree
        known |= set(level)
        by_cost.append(level)


def splits(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in splits(total - first, parts - 1):
            yield (first,) + rest


def input_uses(tree, counts):
    if tree[0] == 'in':
        counts[tree[1]] = counts.get(tree[1], 0) + 1
    elif tree[0] != 'const':
        for leaf in tree[1].values():
            input_uses(leaf, counts)
    return counts


def constants(tree):
    if tree[0] == 'const':
        return {tree[1]}
    if tree[0] == 'in':
        return set()
    return set().union(*(constants(leaf) for leaf in tree[1].values()))


def tree_cells(tree):
    if tree[0] in ('in', 'const'):
        return []
    found = [tree]
    for leaf in tree[1].values():
        found += tree_cells(leaf)
    return found


# MAPPING

def edit_ties(edit):
    ties = {}
    for name, master in edit['cells'].items():
        if master in TIE_LEVELS:
            pin, level = TIE_LEVELS[master]
            net = gate_pins(edit, name).get(pin)
            if net is None:
                raise MapError(f'tie cell {name} drives no net')
            ties[net] = (name, level)
    return ties


def gate_pins(edit, name):
    pins = {}
    for inst, pin, net in edit['connects']:
        if inst == name:
            pins[pin] = net
    return pins


def anchor(edit, database, name, pins, cell, placed):
    points = []
    for pin, net in pins.items():
        if pin in cell.inputs:
            driver = database.drivers.get(unescape(net), '')
            place = database.place(driver) if driver and not driver.startswith('port ') else None
            if place:
                points.append(place)
        for inst, other_pin, other_net in edit['connects']:
            if other_net != net or inst == name:
                continue
            if inst in placed:
                points.append(placed[inst])
            elif pin not in cell.inputs:
                place = database.place(inst)
                if place:
                    points.append(place)
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nearest(names, database, point):
    return min(names, key=lambda name: (math.dist(database.place(name), point), name))


class Mapper:
    def __init__(self, edit, database, cells, revision):
        self.edit = edit
        self.database = database
        self.cells = cells
        self.revision = revision
        self.free = database.free_spares(cells)
        self.ties = database.tie_nets()
        self.tie_loads = {net: database.loads.get(net, 0) for net, _, _ in self.ties}
        self.lines = []
        self.plan = []
        self.new_nets = list(edit['nets'])
        self.used = []
        self.placed = {}
        self.renames = {}
        self.trees = database.copies()
        self.copies_used = []
        self.added = {}

    def take(self, master, point):
        names = self.free.get(master, [])
        if not names:
            raise MapError(f'no free spare {master}')
        name = nearest(names, self.database, point)
        names.remove(name)
        self.used.append(name)
        return name

    def tie(self, level, point, current):
        if current and any(net == current and tie_level == level for net, tie_level, _ in self.ties):
            return current
        candidates = [(math.dist(place, point), net) for net, tie_level, place in self.ties
                      if tie_level == level and self.tie_loads[net] < FANOUT_LIMIT]
        if not candidates:
            raise MapError(f'no tie net of level {level} with room')
        net = min(candidates)[1]
        self.tie_loads[net] += 1
        return net

    # A net of a buffer tree carries the same value as the tree's other nets. Of the buffered
    # nets, the one whose Metal2 or Metal3 wire passes nearest to the spare takes the new pin, so
    # that no long branch loads a weak driver far away.
    def room(self, net):
        if unescape(net) not in self.database.loads:
            return FANOUT_LIMIT
        return FANOUT_LIMIT - self.database.loads[unescape(net)] - self.added.get(unescape(net), 0)

    def nearest_copy(self, net, where, pins):
        # Never the tree's root: its driver is a gate or a flop that feeds the whole tree, often
        # weakly, so a new load there delays every copy. A copy must have room for the new pins
        # under the fanout limit.
        root = self.database.root(net)
        copies = [copy for copy in self.trees.get(root, []) if copy != root] or [net]
        copies = [copy for copy in copies if self.room(copy) >= pins]
        if not copies:
            return None
        best = min(copies, key=lambda copy: (self.database.net_distance(copy, where), copy != unescape(net), copy))
        if best != unescape(net):
            self.copies_used.append((net, best, self.database.net_distance(unescape(net), where),
                                     self.database.net_distance(best, where)))
        return best

    def internal_net(self):
        name = f'{self.revision}_spare_net_{len(self.new_nets)}'
        self.new_nets.append(name)
        return name

    def place_tree(self, tree, output_net, input_nets, point, gate, depth):
        master, pins = tree
        spare = self.take(master, point)
        where = self.database.place(spare)
        self.plan.append((gate, master, spare, math.dist(where, point), depth))
        cell = self.cells[master]
        output_pin, _ = output_of(cell)
        current = self.database.pins.get(spare, {})
        for pin, leaf in pins.items():
            if leaf[0] == 'in':
                net = input_nets[leaf[1]]
            elif leaf[0] == 'const':
                net = self.tie(leaf[1], where, current.get(pin))
            else:
                net = self.internal_net()
                self.place_tree(leaf, net, input_nets, where, gate, depth + 1)
            if net != current.get(pin):
                self.lines.append(f'eco_connect {{{spare}}} {pin} {{{net}}}')
        self.lines.append(f'eco_connect {{{spare}}} {output_pin} {{{output_net}}}')
        return spare

    def map_gate(self, name, master):
        cell = self.cells.get(master)
        if cell is None or cell.kind != 'comb':
            raise MapError(f'{name}: {master} is not a combinational gate')
        pins = gate_pins(self.edit, name)
        output_pin, function = output_of(cell)
        inputs = cell.inputs
        if output_pin not in pins or any(pin not in pins for pin in inputs):
            raise MapError(f'{name}: not every pin of {master} is connected by the edit')
        point = anchor(self.edit, self.database, name, pins, cell, self.placed)
        if point is None:
            return False
        kinds = sorted(kind for kind, spares in self.free.items() if spares and self.cells[kind].kind == 'comb')
        available = {kind: len(self.free[kind]) for kind in kinds}
        for tree in compositions(function, inputs, kinds, self.cells, available):
            # Spare inputs sit on tie-low nets already. A constant 1 needs a tie-high net with
            # room nearby, or the branch to it would be longer than the gate's own wires.
            if 1 in constants(tree) and not any(
                    level == 1 and self.tie_loads[net] < FANOUT_LIMIT and math.dist(place, point) <= TIE_REACH
                    for net, level, place in self.ties):
                continue
            uses = input_uses(tree, {})
            copies = [len(self.copies_used)]
            nets = [self.nearest_copy(pins[pin], point, uses.get(index, 0)) for index, pin in enumerate(inputs)]
            if None in nets:
                del self.copies_used[copies[0]:]
                continue
            for index, net in enumerate(nets):
                self.added[unescape(net)] = self.added.get(unescape(net), 0) + uses.get(index, 0)
            self.lines.append(f'# {name} ({master}) as {describe(tree, inputs)}')
            spare = self.place_tree(tree, pins[output_pin], nets, point, name, 0)
            self.placed[name] = self.database.place(spare)
            return True
        raise MapError(f'{name}: no composition of at most {MAX_COST} free spare gates whose inputs have room')

    def map_register(self, name, master, reference):
        pins = gate_pins(self.edit, name)
        point = anchor(self.edit, self.database, name, pins, self.cells[master], self.placed)
        clock = self.database.clocks.get(unescape(reference))
        if not clock:
            raise MapError(f'{name}: reference {reference} has no traced clock')
        flops = [spare for kind, spares in self.free.items() if self.cells[kind].kind == 'flop'
                 for spare in spares if self.database.clocks.get(spare) == clock]
        if not flops or point is None:
            raise MapError(f'{name}: no free spare flop on {clock}')
        spare = nearest(flops, self.database, point)
        self.free[self.database.cells[spare][0]].remove(spare)
        self.used.append(spare)
        self.plan.append((name, master, spare, math.dist(self.database.place(spare), point), 0))
        self.placed[name] = self.database.place(spare)
        self.lines.append(f'# {name} ({master}) on a spare flop of {clock}; its scan pins stay')
        chain = self.database.pins.get(spare, {}).get('Q')
        for pin, net in pins.items():
            if pin in ('CLK', 'SCD', 'SCE'):
                raise MapError(f'{name}: the edit connects {pin}, which a spare flop keeps')
            if pin == 'Q' and chain:
                # The output already feeds the next scan input, so its net takes the loads.
                self.renames[net] = chain
                continue
            self.lines.append(f'eco_connect {{{spare}}} {pin} {{{net}}}')

    def run(self):
        # Gates whose nets reach no database cell are placed by the patch cells already mapped.
        ties = edit_ties(self.edit)
        tie_cells = {name for name, _ in ties.values()}
        waiting = [(name, master) for name, master in self.edit['cells'].items() if name not in tie_cells]
        while waiting:
            left = [(name, master) for name, master in waiting if not self.map_gate(name, master)]
            if len(left) == len(waiting):
                raise MapError('no database cell or mapped gate on the nets of ' + ', '.join(name for name, _ in left))
            waiting = left
        for name, (master, reference) in self.edit['registers'].items():
            self.map_register(name, master, reference)
        new = set(self.edit['cells']) | set(self.edit['registers'])
        database_lines = []
        for inst, pin, net in self.edit['connects']:
            if inst not in new:
                database_lines.append(f'eco_connect {{{inst}}} {pin} {{{net}}}')

        # A constant of the patch comes from an existing tie cell of its level, nearest to its loads.
        for net, (name, level) in ties.items():
            pattern = re.compile(r'^eco_connect \{([^}]*)\} \S+ \{' + re.escape(net) + r'\}$')
            loads = [match.group(1) for line in self.lines + database_lines for match in [pattern.match(line)] if match]
            places = [place for place in (self.database.place(inst) for inst in loads) if place]
            if not places:
                raise MapError(f'tie cell {name} has no placed load')
            centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            candidates = [(math.dist(place, centre), tie_net) for tie_net, tie_level, place in self.ties
                          if tie_level == level and self.tie_loads[tie_net] + len(loads) <= FANOUT_LIMIT]
            if not candidates:
                raise MapError(f'no tie net of level {level} with room for {len(loads)} loads')
            existing = min(candidates)[1]
            self.tie_loads[existing] += len(loads)
            self.plan.append((name, 'tie', existing, min(candidates)[0], 0))
            self.lines = [line.replace('{' + net + '}', '{' + existing + '}') for line in self.lines]
            database_lines = [line.replace('{' + net + '}', '{' + existing + '}') for line in database_lines]
            self.new_nets.remove(net)
        for net, existing in self.renames.items():
            self.lines = [line.replace('{' + net + '}', '{' + existing + '}') for line in self.lines]
            database_lines = [line.replace('{' + net + '}', '{' + existing + '}') for line in database_lines]
            self.new_nets.remove(net)
        for inst, pin in self.edit['disconnects']:
            database_lines.append(f'eco_disconnect {{{inst}}} {pin}')
        # A cell that the patch removes stays placed, so that the base layers hold. Its output
        # is opened and its inputs stay on their nets.
        for name in self.edit['removed']:
            master = self.database.cells.get(unescape(name), (None,))[0]
            cell = self.cells.get(master)
            if cell is None or cell.kind != 'comb':
                raise MapError(f'removed cell {name} is not a combinational gate')
            database_lines.append(f'# {name} ({master}) stays in place with its output open')
            database_lines.append(f'eco_disconnect {{{name}}} {output_of(cell)[0]}')
        return [f'eco_new_net {{{net}}}' for net in self.new_nets] + self.lines + database_lines


def describe(tree, inputs):
    if tree[0] == 'in':
        return inputs[tree[1]]
    if tree[0] == 'const':
        return str(tree[1])
    master, pins = tree
    return f'{master}(' + ', '.join(f'{pin}={describe(leaf, inputs)}' for pin, leaf in pins.items()) + ')'


# CHECK
# Every gate of the patch is compared with the spare cells that the mapped file connects, walked
# back from the gate's output net to its input nets and the tie nets.

def check(edit, mapped, database, cells):
    connections = {}
    for inst, pin, net in read_edits(mapped)['connects']:
        connections.setdefault(inst, {})[pin] = net
    drivers = {}
    for inst, pins in connections.items():
        if inst not in database.cells:
            raise MapError(f'mapped file: {inst} is not a cell of the database')
        master = database.cells[inst][0]
        if inst.startswith('spare_'):
            merged = dict(database.pins.get(inst, {}))
            merged.update(pins)
            connections[inst] = merged
            cell = cells[master]
            for pin in list(cell.outputs):
                if pin in merged and merged[pin]:
                    drivers[merged[pin]] = (inst, master, pin)
    levels = {net: level for net, level, _ in database.tie_nets()}
    ties = edit_ties(edit)
    tie_cells = {name for name, _ in ties.values()}
    failures = []

    # REGISTERS
    # Each new register is the one spare flop whose data input the mapped file puts on the
    # register's data net. Its output net then stands for the register's.
    alias = {}
    for name in edit['registers']:
        pins = gate_pins(edit, name)
        spares = [inst for inst, mapped_pins in connections.items()
                  if inst.startswith('spare_') and cells[database.cells[inst][0]].kind == 'flop'
                  and 'D' in mapped_pins and mapped_pins['D'] == pins.get('D')]
        if len(spares) != 1:
            failures.append(f'{name}: {len(spares)} spare flops take its data net {pins.get("D")}')
            continue
        alias[pins.get('Q')] = connections[spares[0]].get('Q')

    # GATES
    for name, master in edit['cells'].items():
        if name in tie_cells:
            continue
        cell = cells[master]
        pins = {pin: alias.get(net, net) for pin, net in gate_pins(edit, name).items()}
        output_pin, function = output_of(cell)
        inputs = [pins[pin] for pin in cell.inputs]
        tables, mask = input_tables(len(inputs))
        tables = [(mask if ties[net][1] else 0) if net in ties else bits for net, bits in zip(inputs, tables)]
        values = {database.root(net): bits for net, bits in zip(inputs, tables) if net not in ties}
        goal = table(function, dict(zip(cell.inputs, tables)), mask)

        def value(net, depth):
            if database.root(net) in values:
                return values[database.root(net)]
            if net in levels:
                return mask if levels[net] else 0
            if depth > MAX_COST or net not in drivers:
                raise MapError(f'{name}: net {net} is neither an input of the gate, a tie nor a spare output')
            inst, spare_master, pin = drivers[net]
            spare_cell = cells[spare_master]
            return table(spare_cell.outputs[pin],
                         {input_pin: value(connections[inst][input_pin], depth + 1) for input_pin in spare_cell.inputs},
                         mask)

        try:
            got = value(pins[output_pin], 0)
        except MapError as error:
            failures.append(str(error))
            continue
        if got != goal:
            failures.append(f'{name} ({master}): the spare cells on {pins[output_pin]} compute another function')
    return failures


def main():
    global FANOUT_LIMIT
    parser = argparse.ArgumentParser()
    parser.add_argument('--edits', required=True, help='edit file of the netlist patch')
    parser.add_argument('--cells', required=True, help='cell list of the database (scripts/eco/spare_cells.tcl)')
    parser.add_argument('--revision', required=True, help='prefix of new net names')
    parser.add_argument('--out', help='mapped edit file to write')
    parser.add_argument('--plan', help='spare plan to write')
    parser.add_argument('--check', help='only check this mapped edit file against the patch')
    parser.add_argument('--source', default='', help='names of the inputs, for the header')
    parser.add_argument('--liberty', default=CELL_LIBERTY)
    parser.add_argument('--fanout-limit', type=int, default=8)
    args = parser.parse_args()
    FANOUT_LIMIT = args.fanout_limit

    cells = liberty.read_cells([args.liberty])
    edit = read_edits(args.edits)
    database = Database(args.cells)
    try:
        if args.check:
            failures = check(edit, args.check, database, cells)
            for failure in failures:
                print(f'FAIL {failure}')
            gates = len(edit['cells']) + len(edit['registers'])
            print(f'spare map check: {gates - len(failures)} of {gates} patch cells match their spare cells')
            sys.exit(1 if failures else 0)
        mapper = Mapper(edit, database, cells, args.revision)
        lines = mapper.run()
    except MapError as error:
        sys.exit(f'spare map: {error}')

    header = f'# Written by scripts/eco/spare_map.py{" from " + args.source if args.source else ""}. Do not edit.'
    with open(args.out, 'w') as handle:
        handle.write('\n'.join([header] + lines) + '\n')
    failures = check(edit, args.out, database, cells)
    if failures:
        sys.exit('spare map: the mapped file fails its own check\n' + '\n'.join(failures))

    plan = [header, '', 'Spare cells of the patch', '',
            f'{"patch cell":32} {"spare master":16} {"spare cell":42} {"distance (um)":>13}']
    for gate, master, spare, distance, depth in mapper.plan:
        plan.append(f'{gate:32} {master:16} {spare:42} {distance:13.1f}')
    if mapper.copies_used:
        plan += ['', 'Inputs taken from a nearer net of the same buffer tree',
                 f'{"patch net":32} {"net taken":32} {"distance (um)":>13} {"before (um)":>12}']
        for net, copy, before, after in mapper.copies_used:
            plan.append(f'{net:32} {copy:32} {after:13.1f} {before:12.1f}')
    plan += ['', f'spare cells used  {len(mapper.used)}',
             f'nets added        {len(mapper.new_nets)}', 'cells added       0', '',
             'Free spare cells left by master']
    for master in sorted(mapper.free):
        plan.append(f'  {master:20} {len(mapper.free[master])}')
    text = '\n'.join(plan) + '\n'
    if args.plan:
        with open(args.plan, 'w') as handle:
            handle.write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
