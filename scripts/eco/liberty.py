import re

import numpy as np


# LIBERTY GROUPS

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text):
    text = text.replace('\\\n', ' ')
    tokens = []
    for match in TOKEN.finditer(text):
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            tokens.append(('str', string[1:-1]))
        elif symbol is not None:
            tokens.append(('sym', symbol))
        elif word is not None:
            tokens.append(('word', word))
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if kind == 'sym' and value == '}':
            stack.pop()
            position += 1
            continue
        if kind == 'sym' and value == ';':
            position += 1
            continue
        name = value
        position += 1
        kind, value = tokens[position]
        if value == ':' and kind == 'sym':
            stack[-1].attributes[name] = tokens[position + 1][1]
            position += 2
            continue
        if value == '(' and kind == 'sym':
            position += 1
            args = []
            while tokens[position][1] != ')':
                if tokens[position][1] != ',':
                    args.append(tokens[position][1])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position][1] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise ValueError(f'Liberty syntax near {name!r} {value!r}')
    return root


# BOOLEAN FUNCTIONS
# Expressions are nested tuples: ('var', name), ('const', 0 or 1), ('not', e),
# ('and', e, e), ('or', e, e), ('xor', e, e).

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]\.]*|[01]|[!'()^*&+|])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise ValueError(f'cannot read function {text!r}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ('!', '(') or re.match(r'[A-Za-z_01]', token))

    def or_expression():
        node = and_expression()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, and_expression())
        return node

    def and_expression():
        node = xor_expression()
        while True:
            if peek() in ('*', '&'):
                take()
                node = ('and', node, xor_expression())
            elif starts_operand(peek()):
                node = ('and', node, xor_expression())
            else:
                return node

    def xor_expression():
        node = unary()
        while peek() == '^':
            take()
            node = ('xor', node, unary())
        return node

    def unary():
        if peek() == '!':
            take()
            return ('not', unary())
        node = primary()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def primary():
        token = take()
        if token == '(':
            node = or_expression()
            if take() != ')':
                raise ValueError(f'unbalanced function {text!r}')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('var', token)

    node = or_expression()
    if position != len(tokens):
        raise ValueError(f'trailing text in function {text!r}')
    return node


def variables(node):
    if node[0] == 'var':
        return {node[1]}
    if node[0] == 'const':
        return set()
    found = set()
    for child in node[1:]:
        found |= variables(child)
    return found


def evaluate(node, values, words):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return np.full(words, ~np.uint64(0) if node[1] else np.uint64(0), dtype=np.uint64)
    if kind == 'not':
        return ~evaluate(node[1], values, words)
    left = evaluate(node[1], values, words)
    right = evaluate(node[2], values, words)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def smt_text(node, names):
    kind = node[0]
    if kind == 'var':
        return names[node[1]]
    if kind == 'const':
        return 'true' if node[1] else 'false'
    if kind == 'not':
        return f'(not {smt_text(node[1], names)})'
    return f'({kind} {smt_text(node[1], names)} {smt_text(node[2], names)})'


# CELLS

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin to expression
        self.kind = 'none'         # comb, tristate, flop, latch, clock_gate, none
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.state_outputs = {}    # pin to 'Q' or 'QN'
        self.gate_enables = []
        self.gate_clock = None
        self.gate_output = None
        self.three_state = False


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_groups(handle.read())
        for library in root.children('library'):
            for group in library.children('cell'):
                cell = read_cell(group)
                cells[cell.name] = cell
    return cells


def read_cell(group):
    cell = Cell(group.args[0])
    pins = []
    for pin in group.children('pin'):
        for name in pin.args:
            pins.append((name, pin))
    for bus in group.children('bus'):
        for pin in bus.children('pin'):
            for name in pin.args:
                pins.append((name, pin))
    flops = group.children('ff')
    latches = group.children('latch')
    state = {}
    if flops:
        flop = flops[0]
        cell.kind = 'flop'
        state = {flop.args[0]: 'Q', flop.args[1]: 'QN'} if len(flop.args) > 1 else {flop.args[0]: 'Q'}
        cell.next_state = parse_function(flop.attributes['next_state'])
        cell.clocked_on = parse_function(flop.attributes['clocked_on'])
        if 'clear' in flop.attributes:
            cell.clear = parse_function(flop.attributes['clear'])
        if 'preset' in flop.attributes:
            cell.preset = parse_function(flop.attributes['preset'])
    elif latches:
        cell.kind = 'latch'
    elif 'clock_gating_integrated_cell' in group.attributes:
        cell.kind = 'clock_gate'
    for name, pin in pins:
        direction = pin.attributes.get('direction', '')
        if direction == 'input':
            cell.inputs.append(name)
            if pin.attributes.get('clock_gate_enable_pin') == 'true' or pin.attributes.get('clock_gate_test_pin') == 'true':
                cell.gate_enables.append(name)
            if pin.attributes.get('clock_gate_clock_pin') == 'true':
                cell.gate_clock = name
        elif direction == 'output':
            if 'three_state' in pin.attributes:
                cell.three_state = True
            if cell.kind == 'clock_gate':
                cell.gate_output = name
                continue
            function = pin.attributes.get('function')
            if function is None:
                continue
            if cell.kind == 'flop' and function in state:
                cell.state_outputs[name] = state[function]
                continue
            cell.outputs[name] = parse_function(function)
    if cell.kind == 'none' and cell.outputs:
        cell.kind = 'tristate' if cell.three_state else 'comb'
    return cell
