#!/usr/bin/env python3
"""Maps the new logic of an ECO plan onto the spare cells of a routed layout.

The plan (eco_cones.py --json) names the gates that the patched synthesis
adds and the release nets that they read. Their logic is rebuilt as one
and-inverter graph and mapped again onto the functions that the spare
islands can give: each spare master with every input either used or left on
its island's tie-low net. A gate that no island holds is so broken into the
ones it does. No pin is tied high: the tie-high cells' outputs are open in
the base, and sign-off's frozen check counts a cell that gains its first
connection as added. Each mapped gate then takes the nearest free spare that
can give its function, the latest gates first, and a few passes move gates
toward the spares nearest their neighbours. A plan that adds registers is
refused, since spare flops are not mapped yet.

usage: eco_spares.py PLAN.json BASE.def LEF... LIBERTY... --edits EDITS.tcl --json EDITS.json --report MAP.txt
"""

import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import defaultdict

SPARE = re.compile(r'^spare_(\d{3})_(\w+)$')
MAX_CUT = 4


def fail(message):
    raise SystemExit(f'eco_spares: {message}')


# Liberty: pin directions and functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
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
            node = ('not', primary())
        elif token == '(':
            node = expression()
            if take() != ')':
                fail(f'unparsed Liberty function {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f'unparsed Liberty function {text!r}')
    return tree


def simulate(tree, values, mask):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return simulate(tree[1], values, mask) ^ mask
    left, right = simulate(tree[1], values, mask), simulate(tree[2], values, mask)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    if cell:
                        cells.setdefault(cell, {'inputs': [], 'outputs': {}})
                    continue
                if not cell:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    if match.group(1) == 'input' and pin not in cells[cell]['inputs']:
                        cells[cell]['inputs'].append(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cells[cell]['outputs'][pin] = parse_function(match.group(1))
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f'no Liberty function for {" ".join(missing)}')
    return cells


# LEF: cell sizes

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF: placements and connections

def read_def(path):
    components = {}
    nets = {}
    pins_of = defaultdict(dict)
    units = 1000
    with open(path) as handle:
        section = None
        current = None
        collecting = False
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            if section == 'components':
                match = re.match(r'\s+- (\S+) (\S+)\s+(?:\+ SOURCE \w+\s+)?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
                elif line.strip().startswith('-'):
                    fail(f'unparsed component in {path}: {line.strip()[:80]}')
            elif section == 'nets':
                if line.startswith('    - '):
                    current = line.split()[1]
                    nets[current] = []
                    collecting = True
                if collecting:
                    head = line.split('+')[0]
                    for instance, pin in re.findall(r'\( (\S+) (\S+) \)', head):
                        nets[current].append((instance, pin))
                        if instance != 'PIN':
                            pins_of[instance][pin] = current
                    if '+' in line or line.rstrip().endswith(';'):
                        collecting = False
    if not components or not nets:
        fail(f'{path} has no components or no nets')
    return components, nets, pins_of


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# And-inverter graph

class Graph:
    def __init__(self):
        self.nodes = [None]         # 0 is the constant; inputs are ('input', net)
        self.inputs = {}
        self.table = {}

    def input(self, net):
        if net not in self.inputs:
            self.nodes.append(('input', net))
            self.inputs[net] = len(self.nodes) - 1
        return 2 * self.inputs[net]

    def conjunction(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (min(a, b), max(a, b))
        if key not in self.table:
            self.nodes.append(('and',) + key)
            self.table[key] = len(self.nodes) - 1
        return 2 * self.table[key]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1


def decompose(graph, table, literals):
    """Builds a function, given as a truth table over the literals, into the
    graph: split into AND, OR or XOR of parts on disjoint inputs where it can
    be, else on its most binate input. Liberty writes complex gates as sums
    of products, which the graph would not factor on its own."""
    size = len(literals)
    rows = 1 << size
    mask = (1 << rows) - 1
    table &= mask
    if table == 0:
        return 0
    if table == mask:
        return 1
    support = [i for i in range(size) if depends(table, i, size)]
    if len(support) < size:
        reduced = 0
        for row in range(1 << len(support)):
            full = sum(((row >> j) & 1) << i for j, i in enumerate(support))
            reduced |= (table >> full & 1) << row
        return decompose(graph, reduced, [literals[i] for i in support])
    if size == 1:
        return literals[0] if table == 0b10 else literals[0] ^ 1

    def part(selected, combine):
        """f as g(selected) op h(rest), or None."""
        others = [i for i in range(size) if i not in selected]
        g = {}
        h = {}
        for row in range(rows):
            x = tuple(row >> i & 1 for i in selected)
            y = tuple(row >> i & 1 for i in others)
            value = table >> row & 1
            if combine == 'and':
                g[x] = g.get(x, 0) | value
                h[y] = h.get(y, 0) | value
            elif combine == 'or':
                g[x] = g.get(x, 1) & value
                h[y] = h.get(y, 1) & value
        if combine == 'xor':
            for row in range(rows):
                x = tuple(row >> i & 1 for i in selected)
                y = tuple(row >> i & 1 for i in others)
                if all(v == 0 for v in y):
                    g[x] = table >> row & 1
            base = g[tuple(0 for _ in selected)]
            for row in range(rows):
                x = tuple(row >> i & 1 for i in selected)
                y = tuple(row >> i & 1 for i in others)
                if all(v == 0 for v in x):
                    h[y] = (table >> row & 1) ^ base
        for row in range(rows):
            x = tuple(row >> i & 1 for i in selected)
            y = tuple(row >> i & 1 for i in others)
            expected = {'and': g[x] & h[y], 'or': g[x] | h[y], 'xor': g[x] ^ h[y]}[combine]
            if expected != table >> row & 1:
                return None

        def sub(values, indices):
            result = 0
            for row in range(1 << len(indices)):
                result |= values[tuple(row >> j & 1 for j in range(len(indices)))] << row
            return result
        return sub(g, selected), sub(h, others), others

    for count in range(1, size // 2 + 1):
        for selected in itertools.combinations(range(size), count):
            for combine in ('and', 'or', 'xor'):
                found = part(list(selected), combine)
                if found is None:
                    continue
                g_table, h_table, others = found
                g = decompose(graph, g_table, [literals[i] for i in selected])
                h = decompose(graph, h_table, [literals[i] for i in others])
                if combine == 'and':
                    return graph.conjunction(g, h)
                if combine == 'or':
                    return graph.disjunction(g, h)
                return graph.disjunction(graph.conjunction(g, h ^ 1), graph.conjunction(g ^ 1, h))

    # Shannon expansion on the input whose cofactors differ most
    def cofactor(index, value):
        result = 0
        rest = [i for i in range(size) if i != index]
        for row in range(1 << len(rest)):
            full = sum(((row >> j) & 1) << i for j, i in enumerate(rest)) | (value << index)
            result |= (table >> full & 1) << row
        return result, rest
    index = max(range(size), key=lambda i: bin(cofactor(i, 0)[0] ^ cofactor(i, 1)[0]).count('1'))
    low, rest = cofactor(index, 0)
    high, _ = cofactor(index, 1)
    low_literal = decompose(graph, low, [literals[i] for i in rest])
    high_literal = decompose(graph, high, [literals[i] for i in rest])
    select = literals[index]
    return graph.disjunction(graph.conjunction(select, high_literal), graph.conjunction(select ^ 1, low_literal))


def balance(graph, outputs, arrivals=None, level_ps=50.0):
    """The graph again with each tree of AND nodes (an AND or an OR of many
    inputs, which the patch's gates build as chains) rebuilt as a tree of
    least depth, shallowest inputs joined first. Given the arrival of each
    input (ps), a late input counts as that many gate levels deep, so it
    joins near the output."""
    arrivals = arrivals or {}
    earliest = min(arrivals.values(), default=0.0)
    fanout = defaultdict(int)
    for node in graph.nodes[1:]:
        if node[0] == 'and':
            fanout[node[1] >> 1] += 1
            fanout[node[2] >> 1] += 1
    for literal in outputs.values():
        fanout[literal >> 1] += 1
    balanced = Graph()
    made = {0: (0, 0)}                 # old node -> (new literal, depth)

    def rebuild(node):
        stack = [node]
        while stack:
            top = stack[-1]
            if top in made:
                stack.pop()
                continue
            if graph.nodes[top][0] == 'input':
                net = graph.nodes[top][1]
                made[top] = (balanced.input(net), (arrivals.get(net, earliest) - earliest) / level_ps)
                stack.pop()
                continue
            leaves = []
            frontier = [graph.nodes[top][1], graph.nodes[top][2]]
            while frontier:
                literal = frontier.pop()
                child = literal >> 1
                if not literal & 1 and graph.nodes[child][0] == 'and' and fanout[child] == 1:
                    frontier.extend(graph.nodes[child][1:])
                else:
                    leaves.append(literal)
            missing = [l >> 1 for l in leaves if l >> 1 not in made]
            if missing:
                stack.extend(missing)
                continue
            queue = sorted((made[l >> 1][1], made[l >> 1][0] ^ (l & 1)) for l in leaves)
            while len(queue) > 1:
                (d1, a), (d2, b) = queue[0], queue[1]
                queue = sorted(queue[2:] + [(max(d1, d2) + 1, balanced.conjunction(a, b))])
            made[top] = (queue[0][1], queue[0][0])
            stack.pop()
        return made[node][0]

    results = {net: rebuild(literal >> 1) ^ (literal & 1) for net, literal in outputs.items()}
    return balanced, results


def variable_table(index, size):
    return sum(1 << row for row in range(1 << size) if row >> index & 1)


def cut_table(graph, node, leaves):
    size = len(leaves)
    mask = (1 << (1 << size)) - 1
    values = {leaf: variable_table(i, size) for i, leaf in enumerate(leaves)}

    def value(literal):
        base = literal >> 1
        if base not in values:
            _, a, b = graph.nodes[base]
            values[base] = value(a) & value(b)
        return values[base] ^ (mask if literal & 1 else 0)

    return value(2 * node), mask


def depends(table, index, size):
    for row in range(1 << size):
        if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
            return True
    return False


# Spare functions

class Library:
    """Every function that a spare master gives with its inputs used or
    left on tie-low, by (input count, truth table)."""

    def __init__(self, masters, liberty, counts):
        most = max(counts.values())
        self.entries = defaultdict(list)   # (k, table) -> [(cost, master, pins, permutation, negations)]
        self.exact = defaultdict(list)     # (k, table) -> [(cost, master, pins)] with inputs in order
        for master in masters:
            cell = liberty[master]
            if len(cell['outputs']) != 1:
                continue
            output, tree = next(iter(cell['outputs'].items()))
            inputs = cell['inputs']
            for setting in itertools.product(('signal', 0), repeat=len(inputs)):
                signals = [pin for pin, use in zip(inputs, setting) if use == 'signal']
                size = len(signals)
                if not size or size > MAX_CUT:
                    continue
                table = 0
                for row in range(1 << size):
                    values = {pin: (use if use != 'signal' else 0) for pin, use in zip(inputs, setting)}
                    for i, pin in enumerate(signals):
                        values[pin] = row >> i & 1
                    table |= simulate(tree, values, 1) << row
                if not all(depends(table, i, size) for i in range(size)):
                    continue
                ties = {pin: use for pin, use in zip(inputs, setting) if use != 'signal'}
                # A kind that islands hold fewer of is kept for the functions
                # only it gives.
                cost = 1.0 + 0.05 * (most / counts[master] - 1)
                pins = {'signals': signals, 'ties': ties, 'output': output}
                for permutation in itertools.permutations(range(size)):
                    for negations in range(1 << size):
                        permuted = 0
                        for row in range(1 << size):
                            signal_row = 0
                            for leaf in range(size):
                                bit = (row >> leaf & 1) ^ (negations >> leaf & 1)
                                signal_row |= bit << permutation[leaf]
                            permuted |= (table >> signal_row & 1) << row
                        key = (size, permuted)
                        self.entries[key].append((cost, master, pins, permutation, negations))
                        if negations == 0:
                            self.exact[key].append((cost, master, pins, permutation))
        inverter = [e for e in self.exact.get((1, 1), [])]
        if not inverter:
            fail('no spare gives an inverter')


NAMES = {(1, 0b01): 'INV', (1, 0b10): 'BUF', (2, 0b0111): 'NAND2', (2, 0b0001): 'NOR2', (2, 0b1000): 'AND2',
         (2, 0b1110): 'OR2', (2, 0b0110): 'XOR2', (2, 0b1001): 'XNOR2'}


def function_name(size, table):
    return NAMES.get((size, table), f'F{size}_{table:x}')


def map_graph(graph, outputs, library):
    """Area-oriented cut mapping of the graph's outputs onto the library.
    Returns the gates as (size, table, input literals, output literal)."""
    cuts = {}
    best = {}
    for node in range(1, len(graph.nodes)):
        kind = graph.nodes[node][0]
        if kind == 'input':
            cuts[node] = [(node,)]
            best[(node, 0)] = (0.0, None)
            best[(node, 1)] = (1.0, 'invert')
            continue
        _, a, b = graph.nodes[node]
        merged = {(node,)}
        for left in cuts[a >> 1]:
            for right in cuts[b >> 1]:
                union = tuple(sorted(set(left) | set(right)))
                if len(union) <= MAX_CUT:
                    merged.add(union)
        cuts[node] = sorted(merged, key=len)[:24]
        for phase in (0, 1):
            best[(node, phase)] = (float('inf'), None)
        for cut in cuts[node]:
            if cut == (node,):
                continue
            table, mask = cut_table(graph, node, cut)
            if not all(depends(table, i, len(cut)) for i in range(len(cut))):
                continue
            for phase in (0, 1):
                target = table ^ (mask if phase else 0)
                for cost, master, pins, permutation, negations in library.entries.get((len(cut), target), []):
                    total = cost + sum(best[(leaf, negations >> i & 1)][0] for i, leaf in enumerate(cut))
                    if total < best[(node, phase)][0]:
                        best[(node, phase)] = (total, ('gate', cut, negations, target))
        for phase in (0, 1):
            flipped = best[(node, 1 - phase)][0] + 1.0
            if flipped < best[(node, phase)][0]:
                best[(node, phase)] = (flipped, 'invert')
        if best[(node, 0)][0] == float('inf'):
            fail(f'no spare function covers node {node}')

    gates = []
    made = {}

    def make(node, phase):
        key = (node, phase)
        if key in made:
            return made[key]
        choice = best[key][1]
        if choice is None:
            made[key] = 2 * node
        elif choice == 'invert':
            source = make(node, 1 - phase)
            made[key] = ('gate', len(gates))
            gates.append((1, 0b01, [source]))
        else:
            _, cut, negations, target = choice
            sources = [make(leaf, negations >> i & 1) for i, leaf in enumerate(cut)]
            # The gate's function over its sources, some of which are the
            # leaves inverted
            table = 0
            for row in range(1 << len(cut)):
                table |= (target >> (row ^ negations) & 1) << row
            made[key] = ('gate', len(gates))
            gates.append((len(cut), table, sources))
        return made[key]

    results = {}
    for net, literal in outputs.items():
        if literal in (0, 1):
            fail(f'{net} is constant in the patched logic, which the stage does not map')
        results[net] = make(literal >> 1, literal & 1)
    return gates, results


def verify(plan, edits, liberty, components, pins_of, width=4096):
    """The edited layout against the plan, over random values of the release
    nets: each register pin that the edits move must get the function that
    the plan gives it. Returns the failing pins."""
    mask = (1 << width) - 1
    generator = random.Random(2)
    inputs = {}

    def random_value(net):
        if net not in inputs:
            inputs[net] = generator.getrandbits(width)
        return inputs[net]

    planned = {}
    for cell in plan['cells']:
        for pin, net in cell['pins'].items():
            if pin in liberty[cell['master']]['outputs']:
                planned[net] = (cell, pin)
    plan_values = {}

    def plan_value(net):
        if net not in plan_values:
            if net not in planned:
                plan_values[net] = random_value(net)
            else:
                cell, pin = planned[net]
                master = liberty[cell['master']]
                values = {p: plan_value(n) for p, n in cell['pins'].items() if p in master['inputs']}
                plan_values[net] = simulate(master['outputs'][pin], values, mask)
        return plan_values[net]

    connections = defaultdict(dict)
    for instance, pins in pins_of.items():
        if SPARE.match(instance):
            connections[instance].update(pins)
    for instance, pin, net in edits:
        connections[instance][pin] = net
    drivers = {}
    for instance, pins in connections.items():
        master = liberty.get(components[instance][0])
        if master is None:
            continue
        for pin, net in pins.items():
            if pin in master['outputs']:
                drivers[net] = instance
    edit_values = {}

    def edit_value(net):
        if net not in edit_values:
            if net not in drivers:
                edit_values[net] = random_value(net)
            else:
                instance = drivers[net]
                master = liberty[components[instance][0]]
                pins = connections[instance]
                output = next(p for p in master['outputs'] if pins.get(p) == net)
                values = {p: edit_value(pins[p]) for p in master['inputs']}
                edit_values[net] = simulate(master['outputs'][output], values, mask)
        return edit_values[net]

    failing = []
    for change in plan['reconnect']:
        register = escaped(change['register'])
        moved = next((n for i, p, n in edits if i == register and p == change['pin']), None)
        if moved is None or edit_value(moved) != plan_value(change['net']):
            failing.append(f'{register}/{change["pin"]}')
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('plan')
    parser.add_argument('base_def')
    parser.add_argument('views', nargs='+', help='LEF and Liberty files')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--json', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--passes', type=int, default=4)
    parser.add_argument('--arrivals', help='latest arrival (ps) of each release net, from an earlier round')
    parser.add_argument('--gate-ps', type=float, default=100.0, help='estimated delay of a spare gate and its wire')
    parser.add_argument('--window-ps', type=float, default=300.0, help='how late in the cone a wire weighs more')
    parser.add_argument('--buffer-um', type=float, default=15.0, help='longest hop (um) that a spare gate drives alone')
    parser.add_argument('--weak-reach-um', type=float, default=40.0,
                        help='longest wire (um) that an xp33 spare drives, twice that for xp5')
    parser.add_argument('--tap-reach-um', type=float, default=20.0,
                        help='longest new wire (um) on a release net, whose own paths carry its load')
    parser.add_argument('--reach-weight', type=float, default=10.0,
                        help='cost of each um that a spare drives past its reach')
    parser.add_argument('--tap-weight', type=float, default=4.0,
                        help='weight of a wire from a release net, whose own paths carry its new load')
    parser.add_argument('--isolate-um', type=float, default=10.0,
                        help='farthest (um) that a release net reaches its new loads without a buffer')
    parser.add_argument('--avoid', help='spares to leave free, one a line, after design-rule markers beside them')
    parser.add_argument('--verify', action='store_true',
                        help='check the edits of --json against the plan and map nothing')
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    if plan['removed_registers']:
        fail('the plan removes registers, which a metal change cannot do')
    prefix = plan['prefix']
    components, nets, pins_of = read_def(arguments.base_def)
    sizes = read_sizes([v for v in arguments.views if v.endswith('.lef')])

    # Spares and whether each is free
    spares = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            island, kind = match.groups()
            width, height = sizes[master]
            spares[name] = {'island': island, 'kind': kind, 'master': master, 'x': x + width / 2, 'y': y + height / 2}
    if not spares:
        fail(f'{arguments.base_def} holds no spare cells')

    masters = {c['master'] for c in plan['cells']} | {s['master'] for s in spares.values()}
    liberty = read_liberty([v for v in arguments.views if '.lib' in v], masters)

    if arguments.verify:
        with open(arguments.json) as handle:
            edits = [tuple(edit) for edit in json.load(handle)['edits']]
        failing = verify(plan, edits, liberty, components, pins_of)
        if failing:
            fail(f'the edits of {arguments.json} do not give the plan at {" ".join(failing)}')
        print(f'eco_spares: the edits of {arguments.json} give the plan at every moved register pin')
        return 0

    avoided = set()
    if arguments.avoid:
        with open(arguments.avoid) as handle:
            avoided = {line.strip() for line in handle if line.strip()}
    free = {}
    for name, spare in spares.items():
        if spare['kind'] in ('tielo', 'tiehi') or name in avoided:
            continue
        tie = f'spare_{spare["island"]}_tie_lo'
        cell = liberty[spare['master']]
        pins = pins_of.get(name, {})
        inputs = [p for p in cell['inputs'] if p != 'CLK']
        outputs = list(cell['outputs']) or ['QN']
        if all(pins.get(p) == tie for p in inputs) and not any(p in pins for p in outputs):
            free[name] = spare
    logic_masters = sorted({s['master'] for s in free.values() if s['kind'] != 'sdff'})
    counts = defaultdict(int)
    for spare in free.values():
        counts[spare['master']] += 1
    library = Library(logic_masters, liberty, counts)

    # The new cone as one graph
    graph = Graph()
    driven = {}
    for cell in plan['cells']:
        outputs = liberty[cell['master']]['outputs']
        for pin, net in cell['pins'].items():
            if pin in outputs:
                driven[net] = (cell, pin)
    literals = {}

    def literal_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in literals:
                stack.pop()
                continue
            if top not in driven:
                if top not in nets:
                    fail(f'{top} is neither made by the plan nor a net of the base')
                literals[top] = graph.input(top)
                stack.pop()
                continue
            cell, pin = driven[top]
            inputs = {p: n for p, n in cell['pins'].items() if p in liberty[cell['master']]['inputs']}
            missing = [n for n in inputs.values() if n not in literals]
            if missing:
                stack.extend(missing)
                continue
            distinct = sorted(set(inputs.values()))
            tree = liberty[cell['master']]['outputs'][pin]
            table = 0
            for row in range(1 << len(distinct)):
                values = {p: row >> distinct.index(n) & 1 for p, n in inputs.items()}
                table |= simulate(tree, values, 1) << row
            literals[top] = decompose(graph, table, [literals[n] for n in distinct])
            stack.pop()
        return literals[net]

    sinks = []
    for change in plan['reconnect']:
        sinks.append((escaped(change['register']), change['pin'], change['net']))
    if plan['new_registers']:
        fail('the plan adds registers; spare flops are not mapped by this stage yet')
    outputs = {net: literal_of(net) for _, _, net in sinks}
    arrivals = {}
    if arguments.arrivals:
        with open(arguments.arrivals) as handle:
            for line in handle:
                net, value = line.split()
                arrivals[net] = max(arrivals.get(net, 0.0), float(value))
    graph, outputs = balance(graph, outputs, arrivals, arguments.gate_ps)
    gates, results = map_graph(graph, outputs, library)

    # Places of the fixed ends
    def centre(instance):
        if instance not in components:
            fail(f'no component {instance} in the base')
        master, x, y, _ = components[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def net_points(net):
        return [centre(i) for i, _ in nets[net] if i != 'PIN']

    fixed = []
    for register, _, _ in sinks:
        fixed.append(centre(register))
    for net in graph.inputs:
        fixed.extend(net_points(net))
    box = (min(x for x, _ in fixed), min(y for _, y in fixed), max(x for x, _ in fixed), max(y for _, y in fixed))

    def distance_to_cone(point):
        """Manhattan distance to the nearest cell that the cone reads or
        drives."""
        x, y = point
        return min(abs(x - fx) + abs(y - fy) for fx, fy in fixed)

    # Nets of the mapped gates, and what each gate connects
    def source_net(source):
        if isinstance(source, tuple):
            return gate_net[source[1]]
        return graph.nodes[source >> 1][1]

    loads = defaultdict(list)        # gate -> [('gate', j) | ('register', name)]
    for j, (_, _, sources) in enumerate(gates):
        for source in sources:
            if isinstance(source, tuple):
                loads[source[1]].append(('gate', j))
    direct = []
    for register, pin, net in sinks:
        result = results[net]
        if isinstance(result, tuple):
            loads[result[1]].append(('register', register))
        else:
            direct.append((register, pin, graph.nodes[result >> 1][1]))

    # Assignment, from the registers back
    candidates = {}
    for j, (size, table, _) in enumerate(gates):
        options = library.exact.get((size, table), [])
        by_master = {}
        for cost, master, pins, permutation in sorted(options, key=lambda o: o[0]):
            by_master.setdefault(master, (cost, pins, permutation))
        if not by_master:
            fail(f'no spare master gives {function_name(size, table)}')
        candidates[j] = by_master

    assigned = {}

    # Estimated arrival of each gate's output: the release nets' arrivals
    # where an earlier round measured them, and a gate level each after. A
    # wire that carries a signal late in the cone weighs up to ten times
    # as much, so the gates near the registers and the late nets sit close.
    earliest = min(arrivals.values(), default=0.0)

    def input_arrival(source):
        if isinstance(source, tuple):
            return arrival[source[1]]
        return arrivals.get(graph.nodes[source >> 1][1], earliest)

    arrival = {}
    for j, (_, _, sources) in enumerate(gates):
        arrival[j] = max(input_arrival(source) for source in sources) + arguments.gate_ps
    latest = max(arrival.values(), default=0.0)

    def weight(time):
        return 1.0 + 9.0 * min(1.0, max(0.0, (time - latest) / arguments.window_ps + 1.0))

    def gate_point(j):
        return (spares[assigned[j]]['x'], spares[assigned[j]]['y']) if j in assigned else None

    # A wire weighs more where a weak spare drives it, so that the smallest
    # drives (NOR2xp33 above all) sit near their loads and long wires fall to
    # stronger cells: a NOR2xp33 over 56 um broke the slew limit.
    def drive(master):
        return 3.0 if 'xp33' in master else 1.5 if 'xp5' in master else 1.0

    def neighbour_points(j):
        """(point, weight, driven by j) of each end of gate j's wires."""
        points = []
        for kind, item in loads[j]:
            if kind == 'register':
                points.append((centre(item), weight(arrival[j]), True))
            elif item in assigned:
                points.append((gate_point(item), weight(arrival[j]), True))
        for source in gates[j][2]:
            if isinstance(source, tuple):
                if source[1] in assigned:
                    driver = spares[assigned[source[1]]]['master']
                    points.append((gate_point(source[1]), drive(driver) * weight(arrival[source[1]]), False))
            else:
                own = gate_point(j)
                candidates_points = net_points(graph.nodes[source >> 1][1])
                if own:
                    candidates_points.sort(key=lambda p: abs(p[0] - own[0]) + abs(p[1] - own[1]))
                points.append((candidates_points[0], arguments.tap_weight * weight(input_arrival(source)), False))
        return points

    def wire_cost(j, spare):
        x, y = spares[spare]['x'], spares[spare]['y']
        own = drive(spares[spare]['master'])
        return sum(w * (own if driven else 1.0) * (abs(x - px) + abs(y - py))
                   for (px, py), w, driven in neighbour_points(j))

    # Longest wire (um) that each drive takes within the slew limit of the
    # constraints, from the sign-off of ECO 2's first closed layout: a
    # NOR2xp33 broke 320 ps over 56 um, and xp5 cells held it over 62 um. A
    # release net's new wire is kept short too, since its own paths carry it.
    def reach(master):
        return arguments.weak_reach_um if 'xp33' in master else 2 * arguments.weak_reach_um if 'xp5' in master \
            else 1e9

    def overreach(j, spare):
        x, y = spares[spare]['x'], spares[spare]['y']
        own = reach(spares[spare]['master'])
        over = 0.0
        for (px, py), _, driven in neighbour_points(j):
            if driven:
                over += max(0.0, abs(x - px) + abs(y - py) - own)
        for source in gates[j][2]:
            if isinstance(source, tuple):
                if source[1] in assigned:
                    sx, sy = gate_point(source[1])
                    over += max(0.0, abs(x - sx) + abs(y - sy) - reach(spares[assigned[source[1]]]['master']))
            else:
                tap = min(abs(x - px) + abs(y - py) for px, py in net_points(graph.nodes[source >> 1][1]))
                over += max(0.0, tap - arguments.tap_reach_um)
        return over

    def choose(j):
        taken = set(assigned.values()) - ({assigned[j]} if j in assigned else set())
        best = None
        for name, spare in free.items():
            if name in taken or spare['master'] not in candidates[j]:
                continue
            cost = candidates[j][spare['master']][0]
            score = wire_cost(j, name) + 2.0 * (cost - 1.0) * 10 + arguments.reach_weight * overreach(j, name)
            if best is None or score < best[0]:
                best = (score, name)
        if best is None:
            fail(f'no free spare left for gate {j} ({function_name(*gates[j][:2])})')
        assigned[j] = best[1]

    # The latest gates choose first, so that the nearest islands go to the
    # paths with the least time. The registers' side comes first among
    # equals.
    order = sorted(range(len(gates)), key=lambda j: (-arrival[j], -j))
    for j in order:
        choose(j)
    for _ in range(arguments.passes):
        for j in order:
            choose(j)

    # A release net that logic drives, or whose new loads lie farther than
    # --isolate-um from its own pins, feeds them through a buffer beside its
    # wiring, so that its own paths see one small input and not the new
    # wire. On the first base a tap on an inverter's output took 65 ps from
    # the header's own paths. A register's output feeds a tree that starts
    # beside it.
    buffer_masters = {master for _, master, _, _ in library.exact.get((1, 0b10), [])
                      if not any(pins['ties'] for _, m, pins, _ in library.exact[(1, 0b10)] if m == master)}
    buffer_options = {m: next((c, pins, perm) for c, mm, pins, perm in library.exact[(1, 0b10)] if mm == m)
                      for m in buffer_masters}
    # A hop may also take a cell that buffers with an input on tie-low (the
    # XOR2xp5), which drives twice as far as a NOR2xp33.
    hop_masters = {master for _, master, _, _ in library.exact.get((1, 0b10), [])}
    hop_options = {m: next((c, pins, perm) for c, mm, pins, perm in library.exact[(1, 0b10)] if mm == m)
                   for m in hop_masters}

    def nearest_buffer(point, reach):
        taken = set(assigned.values())
        # the nearest, and of two in one island the stronger (BUFx4f)
        options = sorted((abs(point[0] - spare['x']) + abs(point[1] - spare['y']), -len(spare['master']), name)
                         for name, spare in free.items() if name not in taken and spare['master'] in buffer_masters)
        return options[0][2] if options and options[0][0] <= reach else None

    isolated = []
    for literal in sorted({source for _, _, sources in gates for source in sources if not isinstance(source, tuple)}):
        net = graph.nodes[literal >> 1][1]
        users = [k for k, (_, _, sources) in enumerate(gates) if literal in sources]
        points = net_points(net)
        logic = not any(pin == 'QN' for _, pin in nets[net])
        far = [k for k in users if logic or min(abs(gate_point(k)[0] - px) + abs(gate_point(k)[1] - py)
                                                for px, py in points) > arguments.isolate_um]
        if not far:
            continue
        ux = sum(gate_point(k)[0] for k in far) / len(far)
        uy = sum(gate_point(k)[1] for k in far) / len(far)
        anchor = min(points, key=lambda p: abs(p[0] - ux) + abs(p[1] - uy))
        spare_name = nearest_buffer(anchor, arguments.isolate_um)
        if spare_name is None:
            continue
        b = len(gates)
        gates.append((1, 0b10, [literal]))
        candidates[b] = buffer_options
        assigned[b] = spare_name
        for k in far:
            size, table, sources = gates[k]
            gates[k] = (size, table, [('gate', b) if source == literal else source for source in sources])
            loads[b].append(('gate', k))
        isolated.append((net, b))

    # A gate whose output runs farther than --buffer-um drives it through a
    # buffer of its own island or the nearest one, since the spare logic
    # cells are the kit's smallest drives (specification, Spare cells).
    buffered = []

    def ends_of(j):
        return [centre(item) if kind == 'register' else gate_point(item) for kind, item in loads[j]]

    def hop(j):
        x, y = gate_point(j)
        return max((abs(x - ex) + abs(y - ey) for ex, ey in ends_of(j)), default=0.0)

    def hop_buffer(j):
        """The free buffer that best splits gate j's hop: the nearest within
        --buffer-um, or else the one that leaves the gate and the buffer the
        shortest longer wire, where that wire is at most three quarters of the
        hop."""
        x, y = gate_point(j)
        near = nearest_buffer((x, y), arguments.buffer_um)
        if near:
            return near
        taken = set(assigned.values())
        own = drive(spares[assigned[j]]['master'])
        local = sorted((abs(x - spare['x']) + abs(y - spare['y']), name) for name, spare in free.items()
                       if name not in taken and spare['master'] in hop_masters and drive(spare['master']) < own)
        if local and local[0][0] <= arguments.buffer_um:
            return local[0][1]
        ends = ends_of(j)
        options = []
        for name, spare in free.items():
            if name in taken or spare['master'] not in buffer_masters:
                continue
            bx, by = spare['x'], spare['y']
            longer = max(abs(x - bx) + abs(y - by), max(abs(bx - ex) + abs(by - ey) for ex, ey in ends))
            options.append((longer, -len(spare['master']), name))
        if not options or min(options)[0] > 0.75 * hop(j):
            return None
        return min(options)[2]

    # The hops that most overreach their gate's drive take the buffers first,
    # since the spare gates are the kit's smallest drives and a NOR2xp33 over
    # 56 um broke the slew limit.
    for j in sorted(range(len(gates)), key=lambda j: -(hop(j) - reach(spares[assigned[j]]['master']))):
        if any(j == b for _, b in isolated) or hop(j) <= arguments.buffer_um:
            continue
        spare_name = hop_buffer(j)
        if spare_name is None:
            continue
        b = len(gates)
        gates.append((1, 0b10, [('gate', j)]))
        candidates[b] = hop_options
        assigned[b] = spare_name
        for k, (size, table, sources) in enumerate(gates[:b]):
            gates[k] = (size, table, [('gate', b) if source == ('gate', j) else source for source in sources])
        for net, result in results.items():
            if result == ('gate', j):
                results[net] = ('gate', b)
        loads[b] = loads[j]
        loads[j] = [('gate', b)]
        buffered.append((j, b))
    gate_net = {i: f'{prefix}spare_{i}' for i in range(len(gates))}

    # Edits: spare inputs and outputs, then the registers
    edits = []
    new_nets = set()
    table_rows = []
    for j, (size, table, sources) in enumerate(gates):
        spare_name = assigned[j]
        spare = spares[spare_name]
        _, pins, permutation = candidates[j][spare['master']]
        for leaf, source in enumerate(sources):
            edits.append((spare_name, pins['signals'][permutation[leaf]], source_net(source)))
        edits.append((spare_name, pins['output'], gate_net[j]))
        new_nets.add(gate_net[j])
        use = NAMES.get((size, table)) or spare['kind'].upper()
        table_rows.append((spare_name, spare['island'], spare['kind'], use,
                           distance_to_cone((spare['x'], spare['y']))))
    for register, pin, net in sinks:
        result = results[net]
        target = gate_net[result[1]] if isinstance(result, tuple) else graph.nodes[result >> 1][1]
        edits.append((register, pin, target))

    failing = verify(plan, edits, liberty, components, pins_of)
    if failing:
        fail(f'the mapped spares do not give the plan at {" ".join(failing)}')

    lost = []
    for instance, pin, net in edits:
        old = pins_of.get(instance, {}).get(pin)
        if old is not None:
            lost.append((instance, pin, old))

    def word(text):
        if '{' in text or '}' in text:
            fail(f'name {text} cannot be written as a Tcl word')
        return '{' + text + '}'

    with open(arguments.edits, 'w') as handle:
        handle.write('# Generated by flow/eco_spares.py from the ECO plan and the base layout\n')
        handle.write('set eco_new_nets {\n' + ''.join(f'    {word(n)}\n' for n in sorted(new_nets)) + '}\n')
        handle.write('set eco_edits {\n' + ''.join(
            f'    {{{word(i)} {p} {word(n)}}}\n' for i, p, n in edits) + '}\n')
        handle.write('set eco_spares {\n' + ''.join(
            f'    {{{r[0]} {r[1]} {r[2]} {r[3]} {r[4]:.2f}}}\n' for r in table_rows) + '}\n')
    with open(arguments.json, 'w') as handle:
        json.dump({'new_nets': sorted(new_nets), 'edits': edits, 'lost': lost,
                   'spares': [{'instance': r[0], 'island': r[1], 'kind': r[2], 'use': r[3], 'distance_um': round(r[4], 2)}
                              for r in table_rows],
                   'pins': [[i, p] for i, p, _ in edits]}, handle, indent=1)
    with open(arguments.report, 'w') as handle:
        handle.write(f'cone_inputs {len(graph.inputs)}\n')
        handle.write(f'cone_and_nodes {sum(1 for n in graph.nodes[1:] if n[0] == "and")}\n')
        handle.write(f'plan_cells {len(plan["cells"])}\n')
        handle.write(f'spare_gates {len(gates)}\n')
        handle.write(f'buffers {len(buffered)}\n')
        handle.write(f'isolating_buffers {len(isolated)}\n')
        handle.write(f'free_spares {len(free)} of {len(spares)}\n')
        handle.write(f'avoided_spares {len(avoided)}\n')
        handle.write(f'cone_box_um {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}\n')
        for j, (size, table, sources) in enumerate(gates):
            handle.write(f'gate {j} {function_name(size, table)} ({", ".join(source_net(s) for s in sources)}) '
                         f'-> {gate_net[j]} on {assigned[j]}\n')
        for register, pin, net in direct:
            handle.write(f'direct {register}/{pin} {net}\n')
        for row in table_rows:
            handle.write('spare {} island {} kind {} as {} distance_um {:.2f}\n'.format(*row))
    print(f'eco_spares: {len(plan["cells"])} plan cells as {len(gates)} spare gates in '
          f'{len({r[1] for r in table_rows})} islands, {len(edits)} pin edits')


if __name__ == '__main__':
    sys.exit(main())
