#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import time
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import evaluate, read_cells, variables                             # noqa: E402
from netlist import (CONST0, CONST1, Instance, Model, Patterns, display_name,   # noqa: E402
                     read_netlist, register_key, yosys_json)
from smt import prove                                                           # noqa: E402

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
CELL_LIBERTY = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')
MACRO_LIBERTY = os.path.join(KIT, 'sg13g2_sram', 'lib')
FANOUT_LIMIT = 8
INVERTER = 'sg13g2_inv_1'
TIE = {0: ('sg13g2_tielo', 'L_LO'), 1: ('sg13g2_tiehi', 'L_HI')}
REGISTER_POINTS = ('enable', 'next', 'clear', 'preset')

# Two-input fixes of a database net X by a net Z: the gate, the pins of X and Z, whether
# Z enters inverted, and the condition on X under which the fix can work.
FIXES = [
    ('and', 'sg13g2_and2_1', 'A', 'B', False),
    ('and not', 'sg13g2_nor2b_1', 'B_N', 'A', True),
    ('or', 'sg13g2_or2_1', 'A', 'B', False),
    ('or not', 'sg13g2_nand2b_1', 'A_N', 'B', True),
    ('xor', 'sg13g2_xor2_1', 'A', 'B', False),
]


def log(message):
    print(f'[{time.strftime("%H:%M:%S")}] {message}', flush=True)


def plain(name):
    return re.sub(r'[^A-Za-z0-9_]+', '_', display_name(name)).strip('_')


def point_text(point):
    if point[0] == 'macro':
        return f'{point[1]}/{point[2]}[{point[3]}]'
    if point[0] == 'output':
        return f'{point[1]}[{point[2]}]'
    return f'{display_name(point[1])} ({point[0]})'


def shared_prefix(left, right):
    count = 0
    for a, b in zip(left, right):
        if a != b:
            break
        count += 1
    return count


class Restart(Exception):
    pass


# SIGNATURE INDEX

class SignatureIndex:
    """Nets of a model by signature, each with its phase."""

    def __init__(self, model, nets):
        self.model = model
        self.table = {}
        for net in nets:
            signature = model.signature[net]
            inverted = bool(signature[0] & np.uint64(1))
            canonical = ~signature if inverted else signature
            groups = self.table.setdefault(hash(canonical.tobytes()), [])
            for group in groups:
                if np.array_equal(group[0], canonical):
                    group[1 if inverted else 2].append(net)
                    break
            else:
                groups.append((canonical, [net] if inverted else [], [] if inverted else [net]))
        self.nets = list(nets)
        self.matrix = np.array([model.signature[net] for net in self.nets]) if self.nets else None

    def find(self, signature):
        """Nets equal to a signature, and nets equal to its complement."""
        inverted = bool(signature[0] & np.uint64(1))
        canonical = ~signature if inverted else signature
        for group in self.table.get(hash(canonical.tobytes()), []):
            if np.array_equal(group[0], canonical):
                return (group[1], group[2]) if inverted else (group[2], group[1])
        return [], []

    def matching(self, wanted, care, limit):
        """Nets equal to wanted wherever care is set."""
        if self.matrix is None:
            return []
        words = np.nonzero(care)[0]
        if len(words) == 0:
            return []
        rows = np.arange(len(self.nets))
        for start in range(0, len(words), 4):
            chunk = words[start:start + 4]
            block = self.matrix[np.ix_(rows, chunk)]
            keep = ~((block ^ wanted[chunk]) & care[chunk]).any(axis=1)
            rows = rows[keep]
            if len(rows) == 0:
                return []
        return [self.nets[row] for row in rows[:limit]]


# EDIT

class Edit:
    def __init__(self, revision):
        self.revision = revision
        self.new_nets = []
        self.new_cells = []                   # (name, master, reference register or None)
        self.connections = []                 # (instance, pin, net name) of new cells
        self.rewires = []                     # (instance, pin, net name) of database cells
        self.removed = []
        self.names = set()

    def name(self, stem):
        stem = f'{self.revision}_{plain(stem)}'[:100]
        name = stem
        count = 1
        while name in self.names:
            count += 1
            name = f'{stem}_{count}'
        self.names.add(name)
        return name

    def apply(self, netlist):
        """The database netlist with this edit applied. New registers take their reference's clock."""
        edited = netlist.copy()
        by_name = edited.net_by_name()
        for name in self.new_nets:
            by_name[name] = edited.new_net(name)
        for name, master, reference in self.new_cells:
            edited.instances[name] = Instance(name, master, {})
            if reference is not None:
                edited.instances[name].pins['CLK'] = list(edited.instances[reference].pins['CLK'])
        for instance, pin, net in self.connections + self.rewires:
            edited.instances[instance].pins[pin] = [by_name[net]]
        for name in self.removed:
            del edited.instances[name]
        return edited

    def tcl(self):
        lines = [f'eco_new_net {{{name}}}' for name in self.new_nets]
        for name, master, reference in self.new_cells:
            if reference is None:
                lines.append(f'eco_new_cell {{{name}}} {master}')
            else:
                lines.append(f'eco_new_register {{{name}}} {master} {{{reference}}}')
        for instance, pin, net in self.connections + self.rewires:
            lines.append(f'eco_connect {{{instance}}} {pin} {{{net}}}')
        for name in self.removed:
            lines.append(f'eco_remove_cell {{{name}}}')
        return '\n'.join(lines) + '\n'


# ENGINE

class Engine:
    def __init__(self, options):
        self.options = options
        self.revision = options.revision
        self.forced = {name: int(value) for name, value in (item.split('=') for item in options.hold)}
        self.library = read_cells([options.liberty])
        macro_libraries = sorted(os.path.join(options.macro_liberty, name) for name in os.listdir(options.macro_liberty)
                                 if name.endswith('_slow_1p08V_125C.lib'))
        readers = [options.liberty] + macro_libraries
        os.makedirs(options.work, exist_ok=True)
        log('reading the database netlist')
        self.database = read_netlist(yosys_json(options.database, os.path.join(options.work, 'database.json'), readers))
        log('reading the patched netlist')
        self.patched = read_netlist(yosys_json(options.patched, os.path.join(options.work, 'patched.json'), readers))
        self.patched_model = Model(self.patched, self.library, self.forced)
        self.patched_readers = self.patched_model.readers()
        self.patterns = Patterns(options.words, options.seed)
        self.virtual = 0
        self.proofs = []

    # CURRENT DATABASE

    def refresh(self):
        """Rebuilds the model of the database with the edit so far and simulates both netlists."""
        self.current = self.edit.apply(self.database)
        self.model = Model(self.current, self.library, self.forced)
        self.model.simulate(self.patterns)
        self.patched_model.simulate(self.patterns)
        self.mapping = dict(self.register_map)
        for key, (name, _, _) in self.new_register_names.items():
            self.mapping[key] = register_key(name)
        self.reverse = {value: key for key, value in self.mapping.items()}
        self.readers = self.model.readers()
        self.excluded = set()
        self.clock_nets = self.find_clock_nets(self.model)
        self.index = SignatureIndex(self.model, self.usable_nets(self.model))
        self.plans = {}

    def usable_nets(self, model):
        usable = []
        for net, source in model.source.items():
            if net < 0 or net in self.clock_nets or source[0] == 'const':
                continue
            if source[0] == 'var' and source[1].startswith(('gclk:', 'other:')):
                continue
            if source[0] == 'cell' and not model.cell(source[1]).inputs:
                continue
            usable.append(net)
        return usable

    def find_clock_nets(self, model):
        nets = set()
        pending = []
        for register in model.registers.values():
            pending += [register.instance.pins.get(pin, [None])[0] for pin in variables(register.cell.clocked_on)]
        for gate in model.gates:
            pending.append(gate.pins[model.cell(gate).gate_clock][0])
        for instance in model.macros:
            for pin, connected in instance.pins.items():
                if 'CLK' in pin and model.direction(instance, pin) == 'input':
                    pending += connected
        while pending:
            net = pending.pop()
            if net is None or net < 0 or net in nets:
                continue
            nets.add(net)
            source = model.source.get(net)
            if source and source[0] == 'cell':
                cell = model.cell(source[1])
                if len(cell.inputs) == 1:
                    pending += source[1].pins.get(cell.inputs[0], [])
        return nets

    # REGISTER CORRESPONDENCE
    # Registers keep their names, except where synthesis merged two registers of the
    # same next state and kept the other name. Those are paired by their enable and
    # data signatures, repeatedly, since one renamed register can feed another.

    def match_registers(self):
        database = Model(self.database, self.library, self.forced)
        patched = self.patched_model
        self.register_map = {key: key for key in patched.registers if key in database.registers}
        for _ in range(20):
            database.simulate(self.patterns)
            patched.simulate(self.patterns)
            used = set(self.register_map.values())
            table = {}
            for key in database.registers:
                if key not in used:
                    table.setdefault(self.register_signature(database, database.registers[key]), []).append(key)
            found = 0
            for key in patched.registers:
                if key in self.register_map:
                    continue
                candidates = table.get(self.register_signature(patched, patched.registers[key]), [])
                if candidates:
                    self.register_map[key] = candidates.pop(0)
                    self.patterns.alias[f'reg:{key}'] = f'reg:{self.register_map[key]}'
                    self.patterns.cache.clear()
                    found += 1
            if not found:
                break
        self.renamed = {key: value for key, value in self.register_map.items() if key != value}
        self.new_registers = [key for key in patched.registers if key not in self.register_map]
        used = set(self.register_map.values())
        self.orphans = [key for key in database.registers if key not in used]

    def register_signature(self, model, register):
        parts = [register.clock_root, register.clock_inverted, model.enable(register).tobytes(),
                 model.expression_value(register.instance, register.cell.next_state).tobytes()]
        for expression in (register.cell.clear, register.cell.preset):
            parts.append(model.expression_value(register.instance, expression).tobytes())
        return hash(tuple(parts))

    # COMPARE POINTS

    def ignored(self, point):
        return point[0] == 'output' and any(fnmatch.fnmatchcase(f'{point[1]}[{point[2]}]', pattern) or
                                            fnmatch.fnmatchcase(point[1], pattern)
                                            for pattern in self.options.ignore_ports)

    def current_point(self, point):
        """The database point of a patched point, or None for a register not built yet."""
        if point[0] in REGISTER_POINTS:
            key = self.mapping.get(point[1])
            return (point[0], key) if key is not None else None
        return point

    def patched_point(self, point):
        if point[0] in REGISTER_POINTS:
            key = self.reverse.get(point[1])
            return (point[0], key) if key is not None else None
        return point

    def compared(self):
        for point in self.patched_model.points():
            if self.ignored(point):
                continue
            other = self.current_point(point)
            if other is not None:
                yield point, other

    def mismatches(self):
        found = []
        for point, other in self.compared():
            left = self.patched_model.point_value(point, self.patterns)
            right = self.model.point_value(other, self.patterns)
            if not np.array_equal(left, right):
                found.append(point)
        return found

    def reach(self, model, nets, readers):
        """Compare points in the combinational fanout of some nets."""
        seen = set()
        pending = [net for net in nets if net >= 0]
        points = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            points.update(readers.get(net, []))
            for instance, pin, _ in model.sinks.get(net, []):
                cell = model.cell(instance)
                if cell is not None and cell.kind == 'comb':
                    for output in cell.outputs:
                        pending += [other for other in instance.pins.get(output, []) if other >= 0]
        return points

    # TARGETS
    # Random patterns can miss a difference that needs a rare input (a counter end value,
    # an equality of two words). The changed logic is taken as the patched nets without
    # a database twin in the fanin of the points that differ. Every other point that it
    # reaches is proved equal with the SMT solver, and each counterexample becomes a
    # pattern of its own until no such point is left. Nets that synthesis merely
    # restructured elsewhere are not in that fanin, so they are not proved here.

    def fanin(self, model, nets):
        seen = set()
        pending = [net for net in nets if net >= 0]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = model.source.get(net)
            if source and source[0] == 'cell':
                instance = source[1]
                pending += [instance.pins[pin][0] for pin in model.cell(instance).inputs
                            if pin in instance.pins and instance.pins[pin][0] >= 0]
        return seen

    def discover(self):
        model = self.patched_model
        for round_number in range(self.options.refinements):
            self.refresh()
            mismatches = self.mismatches()
            cone = self.fanin(model, [net for point in mismatches for net in model.point_nets(point)])
            changed = []
            for net in cone:
                source = model.source.get(net)
                if source is None or source[0] != 'cell':
                    continue
                direct, complement = self.index.find(model.signature[net])
                if not direct and not complement:
                    changed.append(net)
            suspects = self.reach(model, changed, self.patched_readers) - set(mismatches)
            suspects = [point for point in suspects if not self.ignored(point) and self.current_point(point)]
            log(f'round {round_number + 1}: {len(mismatches)} points differ, {len(changed)} new nets in their fanin, '
                f'{len(suspects)} other points reached by them to prove')
            if not suspects:
                return mismatches
            verdict, found = self.prove_points(suspects, self.model, 'other points reached by the changed logic',
                                               self.options.counterexamples)
            if verdict == 'unsat':
                return mismatches
            if verdict != 'sat':
                log(f'proof {verdict}: the reached points are taken as targets')
                return mismatches + suspects
            log(f'{len(found)} counterexamples separate {sum(len(separated) for _, separated in found)} points')
        raise RuntimeError('targets still change after the last refinement')

    def prove_points(self, points, model, label, counterexamples=1):
        pairs = [((self.patched_model, point), (model, self.current_point(point))) for point in sorted(points, key=str)]
        started = time.time()
        verdict, found = prove(pairs, self.patterns, self.options.solver, self.options.proof_seconds, counterexamples)
        self.proofs.append((label, len(pairs), verdict, len(found), time.time() - started))
        for assignment, _ in found:
            self.patterns.add_counterexample(assignment)
        return verdict, found

    # PATCHED NETS FOR THE TARGET PINS

    def virtual_cell(self, master, pins, output):
        """A cell of the patched model that synthesis did not write, such as a hold mux."""
        model = self.patched_model
        self.virtual += 1
        net = model.netlist.new_net(f'virtual_{self.virtual}')
        instance = Instance(f'virtual_{self.virtual}', master, dict(pins))
        instance.pins[output] = [net]
        model.netlist.instances[instance.name] = instance
        model.source[net] = ('cell', instance, output)
        model.order.append(instance)
        cell = self.library[master]
        values = {pin: model.pin_value(instance, pin) for pin in cell.inputs}
        model.signature[net] = evaluate(cell.outputs[output], values, model.words)
        return net

    def enable_net(self, register):
        model = self.patched_model
        result = CONST1
        for gate in register.gates:
            nets = [gate.pins[pin][0] for pin in model.cell(gate).gate_enables
                    if pin in gate.pins and model.value(gate.pins[pin][0]).any()]
            enable = nets[0] if nets else CONST0
            for other in nets[1:]:
                enable = self.virtual_cell('sg13g2_or2_1', {'A': [enable], 'B': [other]}, 'X')
            result = enable if result == CONST1 else self.virtual_cell('sg13g2_and2_1', {'A': [result], 'B': [enable]}, 'X')
        return result

    def held_data_net(self, register):
        """The patched register's data, held by a mux where the database clock has no gate."""
        data = register.instance.pins['D'][0]
        enable = self.enable_net(register)
        if enable == CONST1:
            return data
        state = next(iter(register.q_nets.values()))
        return self.virtual_cell('sg13g2_mux2_1', {'A0': [state], 'A1': [data], 'S': [enable]}, 'X')

    def requirements(self, targets):
        """Database input pins and the patched nets that they must carry."""
        patched, model = self.patched_model, self.model
        required = {}
        for point in targets:
            kind = point[0]
            if kind in ('clear', 'preset'):
                left = patched.registers[point[1]]
                right = model.registers[self.mapping[point[1]]]
                expression = left.cell.clear if kind == 'clear' else left.cell.preset
                for pin in sorted(variables(expression)):
                    required[(right.instance.name, pin)] = left.instance.pins[pin][0]
            elif kind in ('enable', 'next'):
                left = patched.registers[point[1]]
                right = model.registers[self.mapping[point[1]]]
                left_enable, right_enable = patched.enable(left), model.enable(right)
                left_data = patched.expression_value(left.instance, left.cell.next_state)
                right_data = model.expression_value(right.instance, right.cell.next_state)
                if np.array_equal(left_enable, right_enable):
                    required[(right.instance.name, 'D')] = left.instance.pins['D'][0]
                elif not right.gates:
                    required[(right.instance.name, 'D')] = self.held_data_net(left)
                elif len(right.gates) == 1:
                    gate = right.gates[0]
                    pin = 'GATE' if 'GATE' in model.cell(gate).gate_enables else model.cell(gate).gate_enables[0]
                    required[(gate.name, pin)] = self.enable_net(left)
                    if (left_enable & (left_data ^ right_data)).any():
                        required[(right.instance.name, 'D')] = left.instance.pins['D'][0]
                else:
                    raise RuntimeError(f'{display_name(right.key)} sits behind nested clock gates')
            elif kind == 'macro':
                required[(point[1], point[2])] = self.patched.instances[point[1]].pins[point[2]][point[3]]
            else:
                raise RuntimeError(f'output {point_text(point)} changed, and outputs are not patched')
        return required

    # IMPLEMENTATION
    # Each required patched net is looked up among the database nets by signature. A
    # net found in either phase is reused (with an inverter for the complement);
    # otherwise its driving cell is copied and its inputs are looked up in turn.

    def fanout(self, net):
        return len(self.model.sinks.get(net, []))

    def best(self, nets):
        model = self.model

        def rank(net):
            source = model.source.get(net)
            delay = source is not None and source[0] == 'cell' and source[1].type.startswith('sg13g2_dlygate')
            sinks = model.sinks.get(net, [])
            scan_only = bool(sinks) and all(pin == 'SCD' for _, pin, _ in sinks)
            fanout = self.fanout(net)
            return (delay or scan_only, fanout >= FANOUT_LIMIT, fanout, model.netlist.names[net])

        return min(nets, key=rank)

    def plan(self, net):
        """The new cells that implementing a patched net costs, cheapest way first."""
        if net in self.plans:
            return self.plans[net]
        model = self.patched_model
        source = model.source.get(net)
        if net < 0 or source is None or source[0] == 'const':
            value = 1 if net == CONST1 or (source is not None and source[0] == 'const' and source[1]) else 0
            choice = ('tie', value, frozenset([('tie', value)]))
        elif source[0] == 'var' and source[1].startswith('reg:') and source[1][4:] not in self.mapping:
            choice = ('new register', source[1][4:], frozenset([('register', source[1][4:])]))
        else:
            choice = None
            direct, complement = self.index.find(model.signature[net])
            direct = [other for other in direct if other not in self.excluded]
            complement = [other for other in complement if other not in self.excluded]
            if direct:
                choice = ('reuse', direct, frozenset())
            else:
                options = []
                if complement:
                    options.append(('invert', complement, frozenset([('invert', net)])))
                if source[0] == 'cell':
                    self.plans[net] = ('pending', None, frozenset([('cell', net)]))
                    instance = source[1]
                    cost = {('cell', net)}
                    for pin in model.cell(instance).inputs:
                        nets = instance.pins.get(pin)
                        if nets:
                            inputs = self.plan(nets[0])[2]
                            if inputs is None:
                                cost = None
                                break
                            cost |= inputs
                    if cost is not None:
                        options.append(('copy', instance, frozenset(cost)))
                if not options and not self.excluded:
                    raise RuntimeError(f'{display_name(model.netlist.names[net])} ({source[1]}) has no match in the database')
                choice = min(options, key=lambda option: (len(option[2]), option[0] != 'invert'),
                             default=('impossible', None, None))
        self.plans[net] = choice
        return choice

    def cost(self, nets):
        total = set()
        for net in nets:
            total |= self.plan(net)[2]
        return len(total)

    def build(self, net):
        """The database net name that carries a patched net, adding cells as planned."""
        if net in self.built:
            return self.built[net]
        kind, detail, _ = self.plan(net)
        edit = self.edit
        names = self.patched_model.netlist.names
        if kind == 'reuse':
            chosen = self.best(detail)
            name = self.current.names[chosen]
            self.reused[name] = names[net]
        elif kind == 'invert':
            chosen = self.best(detail)
            self.reused[self.current.names[chosen]] = '~' + names[net]
            cell = edit.name(f'inv_{names[net]}')
            name = edit.name(f'net_{names[net]}')
            edit.new_nets.append(name)
            edit.new_cells.append((cell, INVERTER, None))
            edit.connections += [(cell, 'A', self.current.names[chosen]), (cell, 'Y', name)]
        elif kind == 'tie':
            master, pin = TIE[detail]
            cell = edit.name(f'tie_{detail}')
            name = edit.name(f'net_tie_{detail}')
            edit.new_nets.append(name)
            edit.new_cells.append((cell, master, None))
            edit.connections.append((cell, pin, name))
        elif kind == 'new register':
            name = self.new_register(detail)
        else:
            instance = detail
            cell_model = self.patched_model.cell(instance)
            output = self.patched_model.source[net][2]
            cell = edit.name(f'cell_{names[net]}')
            name = edit.name(f'net_{names[net]}')
            self.built[net] = name
            edit.new_nets.append(name)
            edit.new_cells.append((cell, instance.type, None))
            for pin in cell_model.inputs:
                nets = instance.pins.get(pin)
                if nets:
                    edit.connections.append((cell, pin, self.build(nets[0])))
            edit.connections.append((cell, output, name))
        self.built[net] = name
        return name

    def new_register(self, key):
        """Adds a register that only the patched netlist has, beside one of the same clock and enable."""
        model = self.patched_model
        register = model.registers[key]
        edit = self.edit
        name = edit.name(key)
        q_net = next(iter(register.q_nets.values()))
        q_name = edit.name(model.netlist.names[q_net])
        edit.new_nets.append(q_name)
        self.built[q_net] = q_name
        self.patterns.alias[f'reg:{name}'] = f'reg:{key}'
        self.mapping[key] = name
        enable = model.enable(register)
        clock = (register.clock_root, register.clock_inverted)
        same_clock = [other for other in self.model.registers.values()
                      if (other.clock_root, other.clock_inverted) == clock and other.key in self.reverse]
        alike = [other for other in same_clock if np.array_equal(self.model.enable(other), enable)]
        held = not alike
        if held:
            alike = [other for other in same_clock if not other.gates]
        if not alike:
            raise RuntimeError(f'no register shares the clock of {display_name(key)}')
        reference = max(alike, key=lambda other: (shared_prefix(other.key, key), other.key))
        edit.new_cells.append((name, register.instance.type, reference.instance.name))
        self.new_register_names[key] = (name, reference.instance.name, held)
        clock_pins = set(variables(register.cell.clocked_on))
        for pin in register.cell.inputs:
            if pin in clock_pins or pin not in register.instance.pins:
                continue
            source_net = register.instance.pins[pin][0]
            if pin == 'D' and held:
                source_net = self.held_data_net(register)
            edit.connections.append((name, pin, self.build(source_net)))
        edit.connections.append((name, next(iter(register.q_nets)), q_name))
        return q_name

    # LOCALIZATION
    # The fewest points of the database at which a correction makes every target right
    # are searched as in SAT-based debugging ("Experimental Studies on SMT-based
    # Debugging", sections 3.1 and 3.2): a candidate net is given a free value, the
    # random patterns and counterexamples stand for the failure traces, and a net is a
    # single-point correction when some choice of its value on every pattern makes all
    # compare points in its fanout equal to the patched netlist. The values it must take
    # are then matched against existing or patched nets, alone or with one gate.

    def localize(self, targets):
        model = self.model
        wanted = {}
        for point in model.points():
            patched_point = self.patched_point(point)
            if patched_point is not None and not self.ignored(patched_point):
                wanted[point] = self.patched_model.point_value(patched_point, self.patterns)
        current_targets = {self.current_point(point) for point in targets}
        position = {instance.name: index for index, instance in enumerate(model.order)}
        usable = set(self.index.nets)
        candidates = set()
        pending = [net for point in current_targets for net in model.point_nets(point)]
        while pending and len(candidates) < self.options.candidates:
            net = pending.pop()
            if net < 0 or net in candidates or net not in usable:
                continue
            candidates.add(net)
            source = model.source.get(net)
            if source and source[0] == 'cell':
                cell = model.cell(source[1])
                pending += [source[1].pins[pin][0] for pin in cell.inputs if pin in source[1].pins]
        cones = {}
        for net in candidates:
            cones[net] = self.fanout_cone(net, position)
        ranked = sorted(candidates, key=lambda net: (-len(cones[net][1] & current_targets), len(cones[net][0])))
        fixes = []
        started = time.time()
        for net in ranked:
            covered = cones[net][1] & current_targets
            if not covered or time.time() - started > self.options.localize_seconds:
                break
            care_required = self.required_values(net, cones[net], wanted)
            if care_required is None:
                continue
            self.exclude(cones[net][2])
            fix = self.cheapest_fix(net, *care_required)
            self.exclude(set())
            if fix is not None:
                fix.update(net=net, covered=covered, cone=cones[net][2])
                fixes.append(fix)
        return fixes

    def fanout_cone(self, net, position):
        model = self.model
        cells = {}
        nets = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin, _ in model.sinks.get(current, []):
                cell = model.cell(instance)
                if cell is None or cell.kind != 'comb' or instance.name in cells:
                    continue
                cells[instance.name] = instance
                for output in cell.outputs:
                    for other in instance.pins.get(output, []):
                        if other >= 0 and other not in nets:
                            nets.add(other)
                            pending.append(other)
        order = sorted(cells.values(), key=lambda instance: position[instance.name])
        points = set()
        for other in nets:
            points.update(self.readers.get(other, []))
        return order, points, nets

    def required_values(self, net, cone, wanted):
        """Care set and values that a net must take so that its fanout matches, or None."""
        model = self.model
        order, points, _ = cone
        points = [point for point in points if point in wanted]
        words = model.words
        allowed = []
        for forced in (0, 1):
            overlay = {net: np.full(words, ~np.uint64(0) if forced else np.uint64(0), dtype=np.uint64)}
            for instance in order:
                cell = model.cell(instance)
                values = {pin: model.pin_value(instance, pin, overlay) for pin in cell.inputs}
                for pin, expression in cell.outputs.items():
                    nets = instance.pins.get(pin)
                    if nets and nets[0] >= 0:
                        overlay[nets[0]] = evaluate(expression, values, words)
            good = ~np.zeros(words, dtype=np.uint64)
            for point in points:
                good &= ~(model.point_value(point, self.patterns, overlay) ^ wanted[point])
            allowed.append(good)
        if (~allowed[0] & ~allowed[1]).any():
            return None
        care = allowed[0] ^ allowed[1]
        return care, allowed[1] & care

    def exclude(self, nets):
        """Keeps the fanout of a corrected net out of its correction, which would close a loop."""
        self.excluded = nets
        self.plans = {}

    def cheapest_fix(self, net, care, required):
        model = self.model
        old = model.signature[net]
        options = []

        def look(wanted, mask, extra, label, gate=None):
            for kind, index in (('database', self.index), ('patched', self.patched_index)):
                for found in index.matching(wanted, mask, 40):
                    if kind == 'database' and found in self.excluded:
                        continue
                    if kind == 'database':
                        options.append({'cost': extra, 'kind': label, 'gate': gate, 'database': found})
                    elif self.plan(found)[2] is not None:
                        options.append({'cost': extra + len(self.plan(found)[2]), 'kind': label, 'gate': gate,
                                        'patched': found})

        look(required, care, 0, 'replace')
        look(~required, care, 1, 'replace inverted')
        for label, master, old_pin, other_pin, inverted in FIXES:
            if label.startswith('and'):
                if (required & care & ~old).any():
                    continue
                mask = care & old
                wanted = ~required if inverted else required
            elif label.startswith('or'):
                if (~required & care & old).any():
                    continue
                mask = care & ~old
                wanted = ~required if inverted else required
            else:
                mask = care
                wanted = required ^ old
            look(wanted, mask, 1, label, (master, old_pin, other_pin))
        if not options:
            return None
        return min(options, key=lambda option: (option['cost'], option['kind'] != 'replace'))

    def apply_fix(self, fix):
        edit = self.edit
        net = fix['net']
        self.exclude(fix['cone'])
        name = self.current.names[net]
        if 'database' in fix:
            other = self.current.names[fix['database']]
            self.reused[other] = 'correction'
        else:
            other = self.build(fix['patched'])
        if fix['kind'] == 'replace':
            result = other
        elif fix['kind'] == 'replace inverted':
            cell = edit.name(f'fix_inv_{name}')
            result = edit.name(f'fix_{name}')
            edit.new_nets.append(result)
            edit.new_cells.append((cell, INVERTER, None))
            edit.connections += [(cell, 'A', other), (cell, 'Y', result)]
        else:
            master, old_pin, other_pin = fix['gate']
            cell = edit.name(f'fix_{name}')
            result = edit.name(f'fix_{name}')
            output = next(iter(self.library[master].outputs))
            edit.new_nets.append(result)
            edit.new_cells.append((cell, master, None))
            edit.connections += [(cell, old_pin, name), (cell, other_pin, other), (cell, output, result)]
        sinks = [(instance.name, pin) for instance, pin, _ in self.model.sinks.get(net, [])
                 if not instance.type.startswith('sg13g2_antenna')]
        new_cells = {cell for cell, _, _ in edit.new_cells}
        for instance, pin in sinks:
            if instance in new_cells:
                edit.connections = [(a, b, result if (a, b) == (instance, pin) else c) for a, b, c in edit.connections]
            else:
                edit.rewires.append((instance, pin, result))
        self.exclude(set())
        self.corrections.append((display_name(name), fix['kind'], len(sinks), len(fix['covered'])))

    def correct(self, fix):
        """Applies a correction and proves its fanout, or undoes it and keeps the counterexamples."""
        edit = self.edit
        saved = (list(edit.new_nets), list(edit.new_cells), list(edit.connections), list(edit.rewires),
                 set(edit.names), dict(self.built), dict(self.reused), list(self.corrections))
        self.apply_fix(fix)
        self.refresh()
        by_name = self.current.net_by_name()
        touched = [by_name[name] for name in edit.new_nets if name not in saved[0]]
        points = [self.patched_point(point) for point in self.reach(self.model, touched, self.readers)]
        points = [point for point in points if point is not None and not self.ignored(point)]
        label = f'correction at {display_name(self.current.names[fix["net"]])}'
        verdict, found = self.prove_points(points, self.model, label, self.options.counterexamples)
        if verdict == 'unsat':
            return True
        log(f'the correction is refuted ({verdict}, {len(found)} counterexamples)')
        (edit.new_nets, edit.new_cells, edit.connections, edit.rewires, edit.names,
         self.built, self.reused, self.corrections) = saved
        self.refresh()
        return False

    # DEAD-GATE SWEEP

    def sweep(self):
        """Drops cells whose outputs reach nothing once the pins are rewired."""
        edited = self.edit.apply(self.database)
        model = Model(edited, self.library, self.forced)
        output_nets = {net for direction, nets in edited.ports.values() if direction == 'output' for net in nets}
        live = Counter()
        for net, sinks in model.sinks.items():
            live[net] = sum(1 for instance, _, _ in sinks if not instance.type.startswith('sg13g2_antenna'))
        removed = set()
        pending = [net for net in model.source if net >= 0]
        while pending:
            net = pending.pop()
            if live[net] > 0 or net in output_nets:
                continue
            source = model.source.get(net)
            if source is None or source[0] != 'cell' or source[1].name in removed:
                continue
            driver = source[1]
            cell = model.cell(driver)
            if any(live[other] > 0 or other in output_nets for pin in cell.outputs for other in driver.pins.get(pin, [])):
                continue
            removed.add(driver.name)
            for instance, _, _ in model.sinks.get(net, []):
                if instance.type.startswith('sg13g2_antenna'):
                    removed.add(instance.name)
            for pin in cell.inputs:
                for other in driver.pins.get(pin, []):
                    if other >= 0:
                        live[other] -= 1
                        pending.append(other)
        new_cells = {name for name, _, _ in self.edit.new_cells}
        dropped = removed & new_cells
        edit = self.edit
        edit.new_cells = [entry for entry in edit.new_cells if entry[0] not in dropped]
        edit.connections = [entry for entry in edit.connections if entry[0] not in dropped]
        edit.rewires = [entry for entry in edit.rewires if entry[0] not in removed]
        used = {net for _, _, net in edit.connections + edit.rewires}
        edit.new_nets = [net for net in edit.new_nets if net in used]
        edit.removed = sorted(removed - new_cells)

    # RUN

    def run(self):
        self.edit = Edit(self.revision)
        self.new_register_names = {}
        self.match_registers()
        for attempt in range(self.options.refinements):
            try:
                return self.attempt()
            except Restart:
                log('the proof found a counterexample; starting again with it among the patterns')
        raise RuntimeError('no proved patch within the refinements allowed')

    def attempt(self):
        self.edit = Edit(self.revision)
        self.new_register_names = {}
        self.built = {}
        self.reused = {}
        self.corrections = []
        self.targets = self.discover()
        log(f'{len(self.targets)} targets')
        targets = list(self.targets)
        rejected = set()
        while targets and self.options.candidates > 0:
            self.patched_index = SignatureIndex(self.patched_model, [net for net, source in self.patched_model.source.items()
                                                                     if net >= 0 and source[0] == 'cell'])
            shares = {}
            best, best_saving = None, 0
            for fix in self.localize(targets):
                if (fix['net'], fix['kind'], fix.get('database'), fix.get('patched')) in rejected:
                    continue
                covered = frozenset(self.patched_point(point) for point in fix['covered'])
                if covered not in shares:
                    shares[covered] = self.cost(set(self.requirements(sorted(covered, key=str)).values()))
                saving = shares[covered] - fix['cost']
                if saving > best_saving:
                    best, best_saving = fix, saving
            if best is None:
                break
            log(f'correction at {display_name(self.current.names[best["net"]])}: {best["kind"]}, {best["cost"]} cells '
                f'for {len(best["covered"])} targets, {best_saving} fewer than patching them directly')
            if not self.correct(best):
                rejected.add((best['net'], best['kind'], best.get('database'), best.get('patched')))
                continue
            targets = self.mismatches()
        self.refresh()
        targets = self.mismatches()
        for (instance, pin), net in sorted(self.requirements(targets).items()):
            self.edit.rewires.append((instance, pin, self.build(net)))
        self.sweep()
        self.refresh()
        return self.verify()

    def verify(self):
        """Fresh random patterns over every point, then a proof of every point the edit reaches."""
        remaining = self.mismatches()
        if remaining:
            raise RuntimeError(f'the edited database still differs at {[point_text(p) for p in remaining[:10]]}')
        saved = self.patterns
        fresh = Patterns(self.options.words, self.options.seed + 7919)
        fresh.alias = dict(saved.alias)
        self.patterns = fresh
        self.model.simulate(fresh)
        self.patched_model.simulate(fresh)
        self.fresh_failures = self.mismatches()
        self.patterns = saved
        self.model.simulate(saved)
        self.patched_model.simulate(saved)
        if self.fresh_failures:
            raise RuntimeError(f'fresh patterns find differences at {[point_text(p) for p in self.fresh_failures[:10]]}')
        by_name = self.current.net_by_name()
        touched = [by_name[name] for name in self.edit.new_nets]
        touched += [by_name[net] for _, _, net in self.edit.rewires]
        changed = self.reach(self.model, touched, self.readers)
        for key, (name, _, _) in self.new_register_names.items():
            changed |= {(kind, register_key(name)) for kind in REGISTER_POINTS}
        changed = {point for point in changed if self.patched_point(point) is not None}
        changed = [self.patched_point(point) for point in changed]
        changed = [point for point in changed if not self.ignored(point)]
        self.proved_points = len(changed)
        verdict, _ = self.prove_points(changed, self.model, 'every point that the edit reaches',
                                       self.options.counterexamples)
        log(f'proof of {len(changed)} points: {verdict}')
        if verdict == 'sat':
            raise Restart()
        self.verdict = verdict
        return verdict == 'unsat'


# SUMMARY

def summary(engine, seconds):
    edit = engine.edit
    masters = Counter(master for _, master, _ in edit.new_cells)
    removed = Counter(engine.database.instances[name].type for name in edit.removed)
    lines = [f'Netlist patch {engine.revision}', '']
    lines.append(f'database netlist   {engine.options.database}')
    lines.append(f'patched netlist    {engine.options.patched}')
    lines.append(f'patterns           {engine.options.words * 64} (seed {engine.options.seed}), '
                 f'{engine.patterns.counterexamples} counterexamples added')
    lines.append(f'registers          {len(engine.register_map)} matched, {len(engine.renamed)} of them renamed, '
                 f'{len(engine.new_registers)} new, {len(engine.orphans)} left without a patched twin')
    lines.append(f'targets            {len(engine.targets)}')
    lines.append(f'cells added        {len(edit.new_cells)}')
    lines.append(f'cells removed      {len(edit.removed)}')
    lines.append(f'pins rewired       {len(edit.rewires)}')
    lines.append(f'nets reused        {len(engine.reused)}')
    lines.append(f'guard              {engine.verdict} (SMT proof of {engine.proved_points} points that the edit reaches)')
    lines.append(f'runtime            {seconds:.0f} s')
    lines += ['', 'Targets']
    kinds = Counter(point[0] for point in engine.targets)
    lines += [f'  {kind:10} {count}' for kind, count in sorted(kinds.items())]
    lines += [f'  {point_text(point)}' for point in sorted(engine.targets, key=str)[:60]]
    if len(engine.targets) > 60:
        lines.append(f'  ... {len(engine.targets) - 60} more')
    lines += ['', 'Corrections found by localization']
    lines += [f'  {net}: {kind}, {sinks} pins rewired, {covered} points in its fanout'
              for net, kind, sinks, covered in engine.corrections] or ['  none']
    lines += ['', 'Cells added by master']
    lines += [f'  {master:22} {count}' for master, count in sorted(masters.items())] or ['  none']
    lines += ['', 'Cells removed by master']
    lines += [f'  {master:22} {count}' for master, count in sorted(removed.items())] or ['  none']
    lines += ['', 'New registers (name, clock shared with)']
    lines += [f'  {name} {display_name(reference)}{" with a hold mux" if held else ""}'
              for name, reference, held in engine.new_register_names.values()] or ['  none']
    if engine.renamed:
        lines += ['', 'Registers paired by function (patched, database)']
        lines += [f'  {display_name(key)} {display_name(value)}' for key, value in sorted(engine.renamed.items())]
    if engine.orphans:
        lines += ['', 'Database registers without a patched twin']
        lines += [f'  {display_name(key)}' for key in sorted(engine.orphans)]
    lines += ['', 'Reused database nets']
    lines += [f'  {display_name(name)} for {display_name(source)}' for name, source in sorted(engine.reused.items())]
    lines += ['', 'Proofs (what, points, verdict, counterexamples, seconds)']
    lines += [f'  {label}: {count}, {verdict}, {found}, {seconds:.1f}'
              for label, count, verdict, found, seconds in engine.proofs]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Netlist patch of a functional ECO on the routed database.')
    parser.add_argument('--database', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--revision', required=True, help='prefix of new names, such as eco1')
    parser.add_argument('--edits', required=True, help='Tcl edit file to write')
    parser.add_argument('--summary', required=True, help='summary to write')
    parser.add_argument('--work', required=True, help='folder for the JSON netlists')
    parser.add_argument('--liberty', default=CELL_LIBERTY)
    parser.add_argument('--macro-liberty', default=MACRO_LIBERTY)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'test_mode=0'])
    parser.add_argument('--ignore-ports', nargs='*', default=['scan_out*'])
    parser.add_argument('--words', type=int, default=256, help='64-bit words of random patterns')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--proof-seconds', type=int, default=600)
    parser.add_argument('--refinements', type=int, default=40)
    parser.add_argument('--counterexamples', type=int, default=200, help='asked of the solver per proof')
    parser.add_argument('--candidates', type=int, default=3000, help='nets tried by localization, 0 for none')
    parser.add_argument('--localize-seconds', type=int, default=120)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    start = time.time()
    engine = Engine(options)
    proved = engine.run()
    seconds = time.time() - start
    with open(options.edits, 'w') as handle:
        handle.write(engine.edit.tcl())
    with open(options.summary, 'w') as handle:
        handle.write(summary(engine, seconds))
    log(f'{len(engine.edit.new_cells)} cells added, {len(engine.edit.removed)} removed, proof {engine.verdict}')
    return 0 if proved else 1


if __name__ == '__main__':
    sys.exit(main())
