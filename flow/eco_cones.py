#!/usr/bin/env python3
"""Functional ECO plan: which registers a patched RTL changes, and the cells
that rebuild their fan-in cones in a routed database.

The release and the patched synthesized netlists are compared register by
register. A net's key is its logic structure back to registers, macros and
ports, with drive strength and threshold flavour left out, so the two
syntheses agree wherever the logic is the same, whatever the gates are
called. A register whose D or clock key differs, or that is new, gets its
cone from the patched netlist. Each net of that cone whose key a net of the
routed netlist also has is taken from the routed database, so only the
logic that the change makes new is copied.

usage: eco_cones.py RELEASE_SYNTH PATCHED_SYNTH ROUTED_NETLIST LEF... --plan PLAN.tcl --report REPORT.txt [--json PLAN.json]
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;')


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},.;]')


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}          # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}         # net -> (instance, pin) or ('<port>', name)
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        for statement in text.split(';'):
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output'):
                port = PORT.match(statement.strip() + ';')
                if not port:
                    raise SystemExit(f'eco_cones: unparsed port declaration in {path}: {statement.strip()!r}')
                direction, _, high, low, name = port.groups()
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f'{name}[{bit}]' for bit in range(int(low), int(high) + step, step)]
                (self.inputs if direction == 'input' else self.outputs).update(bits)
                continue
            if words[0] in ('module', 'wire', 'endmodule', 'assign', 'reg') or words[0].startswith('endmodule'):
                if words[0] == 'assign':
                    raise SystemExit(f'eco_cones: assign statements are not handled ({path})')
                continue
            tokens = TOKEN.findall(statement)
            if len(tokens) < 3 or tokens[2] != '(':
                raise SystemExit(f'eco_cones: unparsed statement in {path}: {statement.strip()[:120]!r}')
            master, instance = tokens[0], clean(tokens[1])
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                if tokens[position] != '.':
                    raise SystemExit(f'eco_cones: unparsed connection of {instance} in {path}')
                pin = tokens[position + 1]
                assert tokens[position + 2] == '('
                position += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[position]
                    position += 1
                    if token == '{':
                        depth += 1
                    elif token == '}':
                        depth -= 1
                    elif token == ')' and depth == 0:
                        break
                    elif token != ',':
                        nets.append(clean(token))
                if len(nets) == 1 and not (master in directions and pin not in directions[master]):
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{bit}]'] = net
            self.cells[instance] = (master, pins)
        for net in self.inputs:
            self.driver[net] = ('<port>', net)
        for instance, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f'eco_cones: no LEF for {master} ({instance} in {path})')
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f'eco_cones: {master} has no pin {pin} in its LEF')
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, pin)
                elif direction == 'INPUT':
                    self.loads[net].append((instance, pin))


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def function(master):
    """Cell function without drive strength or threshold flavour."""
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)
    return re.sub(r'x(p)?\d+$', '', base)


def is_register(master):
    """Flip-flops, latches and clock gates: the points that the cones end at."""
    return function(master) in ('DFFHQN', 'SDFH', 'DFFHQ', 'SDFL', 'DFFLQN', 'DHL', 'DLL', 'ICG')


def compared_pins(master, pins, directions):
    return sorted(p for p in pins if directions[master][p] == 'INPUT')


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    """Random bits for a register, macro or port output, the same in every
    netlist: a quarter uniform, then a quarter mostly zero and a quarter
    mostly one, so that wide decodes and comparisons also toggle."""
    generator = random.Random(hashlib.sha1(name.encode()).digest())
    quarter = WIDTH // 4
    uniform = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))


LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text):
    """A Liberty function as Python over integers that hold many vectors."""
    tokens = [t for t in LIBERTY_TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            value = f'(MASK ^ {primary()})'
        elif token == '(':
            value = f'({expression()})'
            if take() != ')':
                raise ValueError(text)
        elif token == '1':
            value = 'MASK'
        elif token == '0':
            value = '0'
        else:
            value = f'v[{token!r}]'
        while peek() == "'":
            take()
            value = f'(MASK ^ {value})'
        return value

    def term():
        value = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {primary()})'
        return value

    def xor_term():
        value = term()
        while peek() == '^':
            take()
            value = f'({value} ^ {term()})'
        return value

    def expression():
        value = xor_term()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {xor_term()})'
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f'unparsed Liberty function {text!r}')
    return eval(f'lambda v: {code}', {'MASK': MASK})


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
                    FUNCTION_TEXT[(cell, pin)] = match.group(1)
    return functions


FUNCTION_TEXT = {}


def smt_function(text, values):
    """A Liberty function as an SMT-LIB term over the terms of its pins."""
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            value = f'(not {primary()})'
        elif token == '(':
            value = expression()
            take()
        elif token in ('0', '1'):
            value = 'true' if token == '1' else 'false'
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = f'(not {value})'
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = f'(and {value} {primary()})'
        return value

    def xor_term():
        value = term()
        while peek() == '^':
            take()
            value = f'(xor {value} {term()})'
        return value

    def expression():
        value = xor_term()
        while peek() in ('+', '|'):
            take()
            value = f'(or {value} {xor_term()})'
        return value

    return expression()


def cone_smt(keys, net, prefix, leaves, lines, held=('scan_en',)):
    """Defines net and its fan-in cone back to registers, macros and ports
    as SMT-LIB terms; returns the net's term. Leaves are shared by name."""
    netlist = keys.netlist
    names = {}
    stack = [net]
    while stack:
        top = stack[-1]
        if top in names:
            stack.pop()
            continue
        leaf = keys.leaf(top)
        if leaf is not None:
            # The scan enable is held low, as in the functional mode, and an
            # undriven net reads 0.
            if leaf.startswith('port:') and leaf[5:] in held:
                names[top] = 'false'
            elif leaf.startswith('undriven:'):
                names[top] = 'false'
            else:
                if leaf not in leaves:
                    leaves[leaf] = f'l{len(leaves)}'
                    lines.append(f'(declare-const {leaves[leaf]} Bool)')
                names[top] = leaves[leaf]
            stack.pop()
            continue
        instance, pin = netlist.driver[top]
        master, pins = netlist.cells[instance]
        inputs = [(p, n) for p, n in pins.items() if netlist.driver.get(n) != (instance, p)]
        missing = [n for _, n in inputs if n not in names]
        if missing:
            stack.extend(missing)
            continue
        term = smt_function(FUNCTION_TEXT[(master, pin)], {p: names[n] for p, n in inputs})
        names[top] = f'{prefix}{len(names)}'
        lines.append(f'(define-fun {names[top]} () Bool {term})')
        stack.pop()
    return names[net]


def prove_equal(first, first_net, second, second_net, seconds=60):
    """True where a solver proves the two nets equal for every value of
    their registers, macros and ports; a disproof or no answer is False."""
    lines = []
    leaves = {}
    a = cone_smt(first, first_net, 'a', leaves, lines)
    b = cone_smt(second, second_net, 'b', leaves, lines)
    lines.append(f'(assert (not (= {a} {b})))')
    lines.append('(check-sat)')
    with tempfile.NamedTemporaryFile('w', suffix='.smt2') as handle:
        handle.write('\n'.join(lines) + '\n')
        handle.flush()
        try:
            result = subprocess.run(['z3', f'-T:{seconds}', handle.name], capture_output=True, text=True)
        except FileNotFoundError:
            raise SystemExit('eco_cones: the solver z3 is not installed')
    return result.stdout.strip() == 'unsat'


class Signatures:
    """Values of every net over WIDTH random vectors, computed on demand."""

    def __init__(self, netlist, macros, functions):
        self.netlist = netlist
        self.macros = macros
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        kind, pin = self.netlist.driver.get(net, (None, None))
        if kind is None:
            return f'undriven:{net}'
        if kind == '<port>':
            return f'port:{pin}'
        master = self.netlist.cells[kind][0]
        if is_register(master) or master in self.macros:
            return f'source:{kind}:{pin}'
        return None

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[instance]
            inputs = [(p, n) for p, n in pins.items() if self.netlist.driver.get(n) != (instance, p)]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f'eco_cones: no Liberty function for {master}/{pin}')
            self.memo[top] = function({p: self.memo[n] for p, n in inputs})
            stack.pop()
        return self.memo[net]

    def key(self, net):
        return self.value(net)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release')
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('views', nargs='+', help='LEF and Liberty files')
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--json', help='the plan again, for the spare mapping')
    parser.add_argument('--macros', default='mseg_tile fakeram7_2048x39 fakeram7_256x32')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--port-buffer', default='BUFx2_ASAP7_75t_R')
    arguments = parser.parse_args()

    directions = read_lef_directions([v for v in arguments.views if v.endswith('.lef')])
    functions = read_liberty_functions([v for v in arguments.views if '.lib' in v])
    macros = set(arguments.macros.split())
    release = Netlist(arguments.release, directions)
    patched = Netlist(arguments.patched, directions)
    routed = Netlist(arguments.routed, directions)
    release_keys = Signatures(release, macros, functions)
    patched_keys = Signatures(patched, macros, functions)

    # registers of both syntheses
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if is_register(master)}

    release_registers = registers(release)
    patched_registers = registers(patched)
    added = sorted(patched_registers - release_registers)
    removed = sorted(release_registers - patched_registers)
    changed = []
    for name in sorted(patched_registers & release_registers):
        master, new_pins = patched.cells[name]
        old_pins = release.cells[name][1]
        for pin in compared_pins(master, new_pins, directions):
            if release_keys.key(old_pins[pin]) != patched_keys.key(new_pins[pin]):
                changed.append(name)
                break

    # Nets of the routed database by key. Layout repair can move a
    # synthesized net's name onto other logic (a rebuffered inverter left
    # _14570_ holding the complement of its synthesized value), so a name
    # alone is not enough: the routed netlist is simulated as well. Constant
    # nets are left out, since a tie net could lie anywhere on the die. Of
    # several routed nets with one key (a net and its buffers), one that keeps
    # its synthesized name is taken.
    routed_keys = Signatures(routed, macros, functions)
    release_by_key = defaultdict(list)
    for net in sorted(routed.driver, key=lambda name: name not in release.driver):
        key = routed_keys.key(net)
        if key not in (0, MASK):
            release_by_key[key].append(net)
    proofs = {'proved': 0, 'refuted': 0}

    def proven_match(net):
        """The first routed net with the patched net's key that a solver
        proves equal to it. Random values agree on rare conditions, such as a
        header that needs one phase and one credit count, and a match taken on
        them alone left a trial layout differing from the synthesis."""
        for candidate in release_by_key.get(patched_keys.key(net), []):
            if prove_equal(patched_keys, net, routed_keys, candidate):
                proofs['proved'] += 1
                return candidate
            proofs['refuted'] += 1
        return None

    # port buffers of the routed database: port net -> buffer output net
    port_buffer = {}
    for port in routed.inputs:
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and function(routed.cells[loads[0][0]][0]) == 'BUF':
            instance = loads[0][0]
            port_buffer[port] = routed.cells[instance][1]['Y']

    cells = []           # (name, master, {pin: net})
    new_nets = set()
    resolved = {}
    new_port_buffers = []

    def new_net(net):
        name = arguments.prefix + re.sub(r'[^A-Za-z0-9_]', '_', net)
        new_nets.add(name)
        return name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in resolved:
                stack.pop()
                continue
            kind, pin = patched.driver.get(top, (None, None))
            if kind is None:
                raise SystemExit(f'eco_cones: patched net {top} has no driver')
            if kind == '<port>':
                if top in port_buffer:
                    resolved[top] = port_buffer[top]
                elif routed.loads.get(top):
                    raise SystemExit(f'eco_cones: port {top} drives cells other than one buffer in the routed database')
                else:
                    output = new_net(top)
                    buffer = arguments.prefix + 'input_' + re.sub(r'[^A-Za-z0-9_]', '_', top)
                    cells.append((buffer, arguments.port_buffer, {'A': top, 'Y': output}))
                    new_port_buffers.append((buffer, top))
                    resolved[top] = output
                stack.pop()
                continue
            master, pins = patched.cells[kind]
            if is_register(master) or master in macros:
                if kind in routed.cells:
                    routed_net = routed.cells[kind][1].get(pin)
                    if routed_net is None:
                        raise SystemExit(f'eco_cones: {kind}/{pin} is unconnected in the routed database')
                    resolved[top] = routed_net
                else:
                    resolved[top] = new_net(top)
                stack.pop()
                continue
            # Constants get cells of their own, since a shared tie net could lie
            # anywhere on the die.
            match = None if function(master).startswith('TIE') else proven_match(top)
            if match is not None:
                resolved[top] = match
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if directions[master][p] == 'INPUT']
            missing = [n for _, n in inputs if n not in resolved]
            if missing:
                stack.extend(missing)
                continue
            connections = {p: resolved[n] for p, n in inputs}
            for p, n in pins.items():
                if directions[master][p] == 'OUTPUT':
                    output = resolved.get(n) or new_net(n)
                    resolved[n] = output
                    connections[p] = output
            cells.append((arguments.prefix + re.sub(r'[^A-Za-z0-9_]', '_', kind), master, connections))
            stack.pop()
        return resolved[net]

    # cones of the changed and the new registers
    reconnect = []
    for name in changed:
        master, pins = patched.cells[name]
        old_pins = release.cells[name][1]
        for pin in compared_pins(master, pins, directions):
            if release_keys.key(old_pins[pin]) != patched_keys.key(pins[pin]):
                if pin == 'CLK':
                    print(f'eco_cones: the clock of {name} changes, which the plan does not handle')
                    continue
                reconnect.append((name, pin, resolve(pins[pin])))
    new_registers = []
    for name in added:
        master, pins = patched.cells[name]
        clock_key = patched_keys.key(pins['CLK'])
        neighbours = sorted(r for r in release_registers
                            if r in routed.cells and release_keys.key(release.cells[r][1]['CLK']) == clock_key)
        if not neighbours:
            raise SystemExit(f'eco_cones: no register of the release shares the clock of {name}')
        # Registers of the same module are the candidates, and the layout
        # takes the nearest once the new register is placed.
        module = name.split('.')[0]
        same = [r for r in neighbours if r.split('.')[0] == module] or neighbours
        output = resolve(pins['QN']) if 'QN' in pins else None
        new_registers.append((name, master, resolve(pins['D']), output, same))

    # report
    with open(arguments.report, 'w') as report:
        report.write(f'release_registers {len(release_registers)}\n')
        report.write(f'patched_registers {len(patched_registers)}\n')
        report.write(f'registers_added {len(added)}\n')
        report.write(f'registers_removed {len(removed)}\n')
        report.write(f'registers_changed {len(changed)}\n')
        report.write(f'cells_copied {len(cells)}\n')
        report.write(f'port_buffers {len(new_port_buffers)}\n')
        report.write(f'matches_proved {proofs["proved"]}\n')
        report.write(f'matches_refuted {proofs["refuted"]}\n')
        for name in added:
            report.write(f'added {name}\n')
        for name in removed:
            report.write(f'removed {name}\n')
        for name in changed:
            report.write(f'changed {name}\n')
        for name, master, _ in cells:
            report.write(f'cell {name} {master}\n')

    # plan for the layout tool
    with open(arguments.plan, 'w') as plan:
        plan.write('# Generated by flow/eco_cones.py from the release and the patched netlists\n')
        plan.write(f'set eco_prefix {arguments.prefix}\n')
        plan.write('set eco_new_nets {\n' + ''.join(f'    {tcl_word(n)}\n' for n in sorted(new_nets)) + '}\n')
        plan.write('set eco_cells {\n')
        for name, master, connections in cells:
            pairs = ' '.join(f'{p} {tcl_word(n)}' for p, n in sorted(connections.items()))
            plan.write(f'    {{{tcl_word(name)} {master} {{{pairs}}}}}\n')
        plan.write('}\n')
        plan.write('set eco_port_buffers {\n' + ''.join(f'    {{{tcl_word(b)} {tcl_word(p)}}}\n' for b, p in new_port_buffers) + '}\n')
        plan.write('set eco_reconnect {\n' + ''.join(
            f'    {{{tcl_word(r)} {p} {tcl_word(n)}}}\n' for r, p, n in reconnect) + '}\n')
        plan.write('set eco_new_registers {\n' + ''.join(
            f'    {{{tcl_word(r)} {m} {tcl_word(d)} {tcl_word(q or "")} {{{" ".join(tcl_word(n) for n in nb)}}}}}\n'
            for r, m, d, q, nb in new_registers) + '}\n')
        plan.write('set eco_removed_registers {\n' + ''.join(f'    {tcl_word(r)}\n' for r in removed) + '}\n')

    if arguments.json:
        with open(arguments.json, 'w') as handle:
            json.dump({
                'prefix': arguments.prefix,
                'new_nets': sorted(new_nets),
                'cells': [{'name': n, 'master': m, 'pins': c} for n, m, c in cells],
                'port_buffers': [{'name': b, 'port': p} for b, p in new_port_buffers],
                'reconnect': [{'register': r, 'pin': p, 'net': n} for r, p, n in reconnect],
                'new_registers': [{'name': r, 'master': m, 'data': d, 'output': q, 'neighbours': nb}
                                  for r, m, d, q, nb in new_registers],
                'removed_registers': removed,
            }, handle, indent=1, sort_keys=True)

    print(f'eco_cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} changed, '
          f'{len(cells)} cells copied, {len(new_port_buffers)} port buffers')


if __name__ == '__main__':
    sys.exit(main())
