import hashlib
import json
import os
import re
import subprocess

import numpy as np

from liberty import evaluate, variables

CONST0 = -1
CONST1 = -2
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9]+_[A-Z0-9]+_$')


def register_key(instance_name):
    return REGISTER_SUFFIX.sub('', instance_name)


# NETLIST
# Names are kept as the database stores them. OpenROAD escapes the brackets of an
# escaped Verilog name (\count[1] becomes count\[1\]), while a bit of a port
# vector keeps plain brackets.

def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def display_name(name):
    return name.replace('\\[', '[').replace('\\]', ']')


class Instance:
    __slots__ = ('name', 'type', 'pins')

    def __init__(self, name, type_name, pins):
        self.name = name
        self.type = type_name
        self.pins = pins                      # pin to list of nets, LSB first


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}                       # name to (direction, nets)
        self.port_order = []
        self.instances = {}
        self.names = {}                       # net to name
        self.directions = {}                  # cell type to {pin: direction}
        self.next_net = 0

    def new_net(self, name):
        net = self.next_net
        self.next_net += 1
        self.names[net] = name
        return net

    def copy(self):
        other = Netlist()
        other.top = self.top
        other.ports = dict(self.ports)
        other.port_order = list(self.port_order)
        other.instances = {name: Instance(name, inst.type, {pin: list(nets) for pin, nets in inst.pins.items()})
                           for name, inst in self.instances.items()}
        other.names = dict(self.names)
        other.directions = self.directions
        other.next_net = self.next_net
        return other

    def net_by_name(self):
        return {name: net for net, name in self.names.items()}


def yosys_json(verilog, folder, liberty_paths):
    """Writes the netlist as Yosys JSON, named by a digest of its text so that a stale copy is never read."""
    with open(verilog, 'rb') as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()[:16]
    json_path = os.path.join(folder, f'{os.path.basename(verilog)}.{digest}.json')
    if os.path.exists(json_path):
        return json_path
    script = [f'read_liberty -lib {path}' for path in liberty_paths]
    script += [f'read_verilog {verilog}', f'write_json {json_path}.part']
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(['yosys', '-q', '-p', '; '.join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'yosys could not read {verilog}:\n{result.stdout}\n{result.stderr}')
    os.replace(f'{json_path}.part', json_path)
    return json_path


def read_netlist(json_path, top=None):
    with open(json_path) as handle:
        data = json.load(handle)
    modules = data['modules']
    if top is None:
        tops = [name for name, module in modules.items()
                if module.get('attributes', {}).get('top') or not name.startswith(('sg13g2_', 'RM_'))]
        tops = [name for name in tops if modules[name].get('cells')]
        if len(tops) != 1:
            raise RuntimeError(f'cannot tell the top module among {tops}')
        top = tops[0]
    module = modules[top]
    netlist = Netlist()
    netlist.top = top
    largest = 0

    def net_of(bit):
        nonlocal largest
        if bit in ('0', 'x', 'z'):
            return CONST0
        if bit == '1':
            return CONST1
        largest = max(largest, bit)
        return bit

    for name, port in module['ports'].items():
        netlist.ports[name] = (port['direction'], [net_of(bit) for bit in port['bits']])
        netlist.port_order.append(name)
    entries = sorted(module['netnames'].items(), key=lambda item: (item[1].get('hide_name', 0), item[0]))
    for name, entry in entries:
        bits = entry['bits']
        offset = entry.get('offset', 0)
        upto = entry.get('upto', 0)
        vector = len(bits) > 1 or offset != 0 or name in module['ports'] and len(module['ports'][name]['bits']) > 1
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            net = net_of(bit)
            if net in netlist.names:
                continue
            if vector:
                index = offset + (len(bits) - 1 - position if upto else position)
                netlist.names[net] = f'{name}[{index}]'
            else:
                netlist.names[net] = database_name(name)
    for name, cell in module['cells'].items():
        pins = {pin: [net_of(bit) for bit in bits] for pin, bits in cell['connections'].items()}
        name = database_name(name)
        netlist.instances[name] = Instance(name, cell['type'], pins)
        if cell['type'] not in netlist.directions and 'port_directions' in cell:
            netlist.directions[cell['type']] = dict(cell['port_directions'])
    netlist.next_net = largest + 1
    for net in range(netlist.next_net):
        if net not in netlist.names:
            netlist.names[net] = f'_unnamed_{net}'
    return netlist


# RANDOM PATTERNS
# Every free variable draws its values from a generator seeded by its own name, so
# that a register, port or macro pin gets the same values in both netlists. Half
# the words are uniform, a quarter lean to 0 and a quarter to 1, so that wide
# compares and counter end values are hit too.

class Patterns:
    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.cache = {}
        self.forced = {}                      # key to [(word, bit, value)] from counterexamples
        self.counterexamples = 0
        self.alias = {}                       # renamed registers share the values of their match

    def canonical(self, key):
        return self.alias.get(key, key)

    def value(self, key):
        key = self.canonical(key)
        found = self.cache.get(key)
        if found is not None:
            return found
        digest = hashlib.blake2b(f'{self.seed}:{key}'.encode(), digest_size=8).digest()
        generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest, 'little')))
        draws = generator.integers(0, 2 ** 64, size=(3, self.words), dtype=np.uint64)
        value = draws[0].copy()
        half = self.words // 2
        quarter = half + self.words // 4
        value[half:quarter] &= draws[1, half:quarter] & draws[2, half:quarter]
        value[quarter:] |= draws[1, quarter:] | draws[2, quarter:]
        for word, bit, forced in self.forced.get(key, []):
            mask = np.uint64(1 << bit)
            value[word] = value[word] | mask if forced else value[word] & ~mask
        self.cache[key] = value
        return value

    def add_counterexample(self, assignment):
        """Writes a solver's counterexample into one pattern, counted from the last word down."""
        slot = self.counterexamples % (64 * self.words)
        self.counterexamples += 1
        word, bit = self.words - 1 - slot // 64, slot % 64
        for key, forced in assignment.items():
            self.forced.setdefault(self.canonical(key), []).append((word, bit, forced))
        self.cache.clear()


# FUNCTIONAL MODEL
# Free variables are the input ports, register outputs, macro outputs and gated
# clocks. Everything else is combinational and gets a signature by simulation.

class Register:
    __slots__ = ('key', 'instance', 'cell', 'clock_root', 'clock_inverted', 'gates', 'q_nets')

    def __init__(self, key, instance, cell):
        self.key = key
        self.instance = instance
        self.cell = cell
        self.clock_root = None
        self.clock_inverted = False
        self.gates = []                       # clock gate instances, innermost first
        self.q_nets = {}


class Model:
    def __init__(self, netlist, library, forced_inputs):
        self.netlist = netlist
        self.library = library
        self.forced_inputs = forced_inputs
        self.source = {}                      # net to ('var', key, inverted), ('const', v) or ('cell', instance, pin)
        self.sinks = {}                       # net to [(instance, pin, bit)]
        self.registers = {}
        self.macros = []
        self.gates = []
        self.signature = {}
        self.build()

    def cell(self, instance):
        return self.library.get(instance.type)

    def direction(self, instance, pin):
        cell = self.cell(instance)
        if cell is not None:
            if pin in cell.inputs:
                return 'input'
            if pin in cell.outputs or pin in cell.state_outputs or pin == cell.gate_output:
                return 'output'
        return self.netlist.directions.get(instance.type, {}).get(pin, 'input')

    def build(self):
        netlist = self.netlist
        for name, (direction, nets) in netlist.ports.items():
            for index, net in enumerate(nets):
                label = f'{name}[{index}]' if len(nets) > 1 else name
                if direction == 'input':
                    if name in self.forced_inputs:
                        self.source[net] = ('const', self.forced_inputs[name])
                    else:
                        self.source[net] = ('var', f'port:{label}', False)
        for instance in netlist.instances.values():
            cell = self.cell(instance)
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for bit, net in enumerate(nets):
                    if direction == 'input':
                        self.sinks.setdefault(net, []).append((instance, pin, bit))
                        continue
                    if net < 0:
                        continue
                    if cell is None:
                        self.source[net] = ('var', f'macro:{instance.name}:{pin}[{bit}]', False)
                    elif cell.kind == 'flop':
                        key = register_key(instance.name)
                        self.source[net] = ('var', f'reg:{key}', cell.state_outputs.get(pin) == 'QN')
                    elif cell.kind == 'clock_gate':
                        self.source[net] = ('var', f'gclk:{instance.name}', False)
                    elif cell.kind == 'comb' and pin in cell.outputs:
                        self.source[net] = ('cell', instance, pin)
                    else:
                        self.source[net] = ('var', f'other:{instance.name}:{pin}', False)
            if cell is None:
                self.macros.append(instance)
            elif cell.kind == 'flop':
                key = register_key(instance.name)
                register = Register(key, instance, cell)
                for pin in cell.state_outputs:
                    if pin in instance.pins:
                        register.q_nets[pin] = instance.pins[pin][0]
                self.registers[key] = register
            elif cell.kind == 'clock_gate':
                self.gates.append(instance)
            elif cell.kind == 'latch':
                raise RuntimeError(f'latch {display_name(instance.name)} is not modelled')
        self.order = self.topological_order()
        for register in self.registers.values():
            self.trace_clock(register, register.instance, register.cell.clocked_on)

    def topological_order(self):
        pending = {}
        waiting = {}
        ready = []
        for instance in self.netlist.instances.values():
            cell = self.cell(instance)
            if cell is None or cell.kind != 'comb':
                continue
            count = 0
            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    source = self.source.get(net)
                    if source is not None and source[0] == 'cell':
                        count += 1
                        waiting.setdefault(net, []).append(instance)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for pin in self.cell(instance).outputs:
                for net in instance.pins.get(pin, []):
                    for follower in waiting.get(net, []):
                        pending[follower.name] -= 1
                        if pending[follower.name] == 0:
                            ready.append(follower)
        if len(order) != len(pending):
            stuck = [name for name, count in pending.items() if count > 0][:10]
            raise RuntimeError(f'combinational loop through {stuck}')
        return order

    def trace_clock(self, register, instance, clock_expression):
        """Follows a clock pin back through buffers, inverters and clock gates to its port."""
        if clock_expression[0] == 'not':
            register.clock_inverted = not register.clock_inverted
            clock_expression = clock_expression[1]
        net = instance.pins[clock_expression[1]][0]
        for _ in range(200):
            source = self.source.get(net)
            if source is None:
                register.clock_root = 'undriven'
                return
            if source[0] == 'var':
                key = source[1]
                if key.startswith('gclk:'):
                    gate = self.netlist.instances[key[5:]]
                    register.gates.append(gate)
                    net = gate.pins[self.cell(gate).gate_clock][0]
                    continue
                register.clock_root = key
                return
            if source[0] == 'const':
                register.clock_root = 'constant'
                return
            driver, pin = source[1], source[2]
            expression = self.cell(driver).outputs[pin]
            if expression[0] == 'not' and expression[1][0] == 'var':
                register.clock_inverted = not register.clock_inverted
                expression = expression[1]
            if expression[0] != 'var':
                register.clock_root = f'logic:{driver.name}'
                return
            net = driver.pins[expression[1]][0]
        register.clock_root = 'too deep'

    # SIMULATION

    def simulate(self, patterns):
        words = patterns.words
        zero = np.zeros(words, dtype=np.uint64)
        ones = ~zero
        signature = {CONST0: zero, CONST1: ones}
        for net, source in self.source.items():
            if source[0] == 'var':
                value = patterns.value(source[1])
                signature[net] = ~value if source[2] else value
            elif source[0] == 'const':
                signature[net] = ones if source[1] else zero
        for instance in self.order:
            cell = self.cell(instance)
            values = {}
            for pin in cell.inputs:
                nets = instance.pins.get(pin)
                values[pin] = signature.get(nets[0], zero) if nets else zero
            for pin, expression in cell.outputs.items():
                nets = instance.pins.get(pin)
                if nets and nets[0] >= 0:
                    signature[nets[0]] = evaluate(expression, values, words)
        self.signature = signature
        self.words = words

    def value(self, net, overlay=None):
        if overlay is not None and net in overlay:
            return overlay[net]
        found = self.signature.get(net)
        if found is None:
            return np.zeros(self.words, dtype=np.uint64)
        return found

    def pin_value(self, instance, pin, overlay=None):
        nets = instance.pins.get(pin)
        return self.value(nets[0], overlay) if nets else np.zeros(self.words, dtype=np.uint64)

    def expression_value(self, instance, expression, overlay=None):
        if expression is None:
            return np.zeros(self.words, dtype=np.uint64)
        cell = self.cell(instance)
        values = {pin: self.pin_value(instance, pin, overlay) for pin in cell.inputs}
        return evaluate(expression, values, self.words)

    def gate_enable(self, gate, overlay=None):
        cell = self.cell(gate)
        value = np.zeros(self.words, dtype=np.uint64)
        for pin in cell.gate_enables:
            value = value | self.pin_value(gate, pin, overlay)
        return value

    def enable(self, register, overlay=None):
        value = ~np.zeros(self.words, dtype=np.uint64)
        for gate in register.gates:
            value = value & self.gate_enable(gate, overlay)
        return value

    # COMPARE POINTS
    # A register gives four points: its clock enable, its next state (the data where
    # enabled, else its own state), its clear and its preset. Macro input pins and
    # output ports give one each.

    def points(self):
        found = []
        for key in self.registers:
            found += [('enable', key), ('next', key), ('clear', key), ('preset', key)]
        for instance in self.macros:
            for pin, nets in instance.pins.items():
                if self.direction(instance, pin) == 'input':
                    found += [('macro', instance.name, pin, bit) for bit in range(len(nets))]
        for name, (direction, nets) in self.netlist.ports.items():
            if direction == 'output':
                found += [('output', name, index) for index in range(len(nets))]
        return found

    def point_value(self, point, patterns, overlay=None):
        kind = point[0]
        if kind == 'macro':
            return self.value(self.netlist.instances[point[1]].pins[point[2]][point[3]], overlay)
        if kind == 'output':
            return self.value(self.netlist.ports[point[1]][1][point[2]], overlay)
        register = self.registers[point[1]]
        if kind == 'enable':
            return self.enable(register, overlay)
        if kind == 'clear':
            return self.expression_value(register.instance, register.cell.clear, overlay)
        if kind == 'preset':
            return self.expression_value(register.instance, register.cell.preset, overlay)
        enable = self.enable(register, overlay)
        data = self.expression_value(register.instance, register.cell.next_state, overlay)
        state = patterns.value(f'reg:{register.key}')
        return (enable & data) | (~enable & state)

    def point_nets(self, point):
        """The nets that a compare point reads."""
        kind = point[0]
        if kind == 'macro':
            return [self.netlist.instances[point[1]].pins[point[2]][point[3]]]
        if kind == 'output':
            return [self.netlist.ports[point[1]][1][point[2]]]
        register = self.registers[point[1]]
        nets = []
        if kind in ('enable', 'next'):
            for gate in register.gates:
                nets += [gate.pins[pin][0] for pin in self.cell(gate).gate_enables if pin in gate.pins]
        expression = {'next': register.cell.next_state, 'clear': register.cell.clear,
                      'preset': register.cell.preset}.get(kind)
        if expression is not None:
            nets += [register.instance.pins[pin][0] for pin in sorted(variables(expression))
                     if pin in register.instance.pins]
        return nets

    def readers(self):
        """Compare points by the nets that they read."""
        table = {}
        for point in self.points():
            for net in self.point_nets(point):
                table.setdefault(net, []).append(point)
        return table
