import re
import subprocess

from liberty import smt_text
from netlist import CONST0, CONST1


class Miter:
    """Writes the cones of compare points of two models as one SMT-LIB problem."""

    def __init__(self, patterns):
        self.patterns = patterns
        self.lines = ['(set-option :produce-models true)', '(set-logic QF_UF)']
        self.variables = {}
        self.defined = {}

    def variable(self, key):
        key = self.patterns.alias.get(key, key)
        name = self.variables.get(key)
        if name is None:
            name = f'v{len(self.variables)}'
            self.variables[key] = name
            self.lines.append(f'(declare-const {name} Bool)')
        return name

    def net(self, model, tag, net):
        if net == CONST0:
            return 'false'
        if net == CONST1:
            return 'true'
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.defined:
                stack.pop()
                continue
            source = model.source.get(current)
            if source is None or current < 0:
                self.defined[(tag, current)] = 'true' if current == CONST1 else 'false'
                stack.pop()
                continue
            if source[0] == 'const':
                self.defined[(tag, current)] = 'true' if source[1] else 'false'
                stack.pop()
                continue
            if source[0] == 'var':
                name = self.variable(source[1])
                self.defined[(tag, current)] = f'(not {name})' if source[2] else name
                stack.pop()
                continue
            instance, pin = source[1], source[2]
            cell = model.cell(instance)
            missing = [nets[0] for input_pin in cell.inputs
                       for nets in [instance.pins.get(input_pin)] if nets and (tag, nets[0]) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            names = {}
            for input_pin in cell.inputs:
                nets = instance.pins.get(input_pin)
                names[input_pin] = self.defined[(tag, nets[0])] if nets else 'false'
            name = f'{tag}{len(self.defined)}'
            self.lines.append(f'(define-fun {name} () Bool {smt_text(cell.outputs[pin], names)})')
            self.defined[(tag, current)] = name
            stack.pop()
        return self.defined[(tag, net)]

    def expression(self, model, tag, instance, expression):
        cell = model.cell(instance)
        names = {}
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            names[pin] = self.net(model, tag, nets[0]) if nets else 'false'
        return smt_text(expression, names)

    def enable(self, model, tag, register):
        terms = []
        for gate in register.gates:
            cell = model.cell(gate)
            pins = [self.net(model, tag, gate.pins[pin][0]) for pin in cell.gate_enables if pin in gate.pins]
            terms.append(pins[0] if len(pins) == 1 else f'(or {" ".join(pins)})')
        if not terms:
            return 'true'
        return terms[0] if len(terms) == 1 else f'(and {" ".join(terms)})'

    def point(self, model, tag, point):
        """The SMT term of one compare point of a model."""
        kind = point[0]
        if kind == 'macro':
            return self.net(model, tag, model.netlist.instances[point[1]].pins[point[2]][point[3]])
        if kind == 'output':
            return self.net(model, tag, model.netlist.ports[point[1]][1][point[2]])
        register = model.registers[point[1]]
        if kind == 'enable':
            return self.enable(model, tag, register)
        if kind in ('clear', 'preset'):
            expression = register.cell.clear if kind == 'clear' else register.cell.preset
            return self.expression(model, tag, register.instance, expression) if expression else 'false'
        data = self.expression(model, tag, register.instance, register.cell.next_state)
        state = self.variable(f'reg:{register.key}')
        enable = self.enable(model, tag, register)
        return data if enable == 'true' else f'(ite {enable} {data} {state})'


class Session:
    """An interactive solver process, so that one problem can be asked several times."""

    def __init__(self, solver, seconds):
        self.process = subprocess.Popen([solver, '-in', '-smt2'], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)
        self.send([f'(set-option :timeout {seconds * 1000})'])

    def send(self, lines):
        self.process.stdin.write('\n'.join(lines) + '\n(echo "done")\n')
        self.process.stdin.flush()
        answer = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise RuntimeError('the solver stopped: ' + ' '.join(answer[-5:]))
            if line.strip() == 'done':
                return '\n'.join(answer)
            answer.append(line.strip())

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def prove(pairs, patterns, solver, seconds, counterexamples=1):
    """Proves that every pair of compare points is equal.

    Returns the verdict (unsat when all pairs are equal) and up to the number of
    counterexamples asked for, each with the pairs that it tells apart. After each
    counterexample the pairs that it separates are dropped and the rest asked again.
    """
    if not pairs:
        return 'unsat', []
    miter = Miter(patterns)
    differences = []
    for (left_model, left_point), (right_model, right_point) in pairs:
        left = miter.point(left_model, 'a', left_point)
        right = miter.point(right_model, 'b', right_point)
        name = f'd{len(differences)}'
        miter.lines.append(f'(define-fun {name} () Bool (xor {left} {right}))')
        differences.append(name)
    try:
        session = Session(solver, seconds)
    except FileNotFoundError:
        return 'no solver', []
    found = []
    try:
        session.send(miter.lines)
        remaining = list(range(len(differences)))
        while remaining and len(found) < counterexamples:
            terms = [differences[index] for index in remaining]
            body = terms[0] if len(terms) == 1 else f'(or {" ".join(terms)})'
            verdict = session.send(['(push 1)', f'(assert {body})', '(check-sat)']).split()[-1]
            if verdict != 'sat':
                session.send(['(pop 1)'])
                if verdict == 'unsat':
                    break
                return verdict, found
            names = list(miter.variables.values())
            values = session.send([f'(get-value ({" ".join(names + terms)}))'])
            session.send(['(pop 1)'])
            truth = dict(re.findall(r'\((\w+) (true|false)\)', values))
            keys = {name: key for key, name in miter.variables.items()}
            assignment = {keys[name]: truth[name] == 'true' for name in names if name in truth}
            separated = [index for index in remaining if truth.get(differences[index]) == 'true']
            found.append((assignment, separated))
            remaining = [index for index in remaining if index not in set(separated)]
    finally:
        session.close()
    return ('sat' if found else 'unsat'), found
