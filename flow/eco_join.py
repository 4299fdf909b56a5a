#!/usr/bin/env python3
"""Rewrites an ECO plan so that each changed register keeps its old data net
and gains one term: D = D_old | (all & any...). A join file names, for each
register pin, the register outputs whose values make up the term. It suits a
patch that sets a bit where the release loads 0 under a condition that
registers give early, since the late select logic then stays as it is and
only the register's own data net is tapped. The plan's cells are replaced by
AND2, OR2 and inverters that the spare mapping decomposes again, and the
plan's register pins are kept, so that eco_compare.py proves the result
against the patched synthesis.

Join file, one statement a line (# starts a comment, and \\ at a line's end
joins the next):

    register INSTANCE PIN        the register pin to rewrite
    all INSTANCE/PIN=VALUE ...   each output must have VALUE
    any INSTANCE/PIN=VALUE ...   at least one output has VALUE (one group a line)

usage: eco_join.py PLAN.json NETLIST.v JOIN --out PLAN.json --report REPORT.txt
"""

import argparse
import json
import re
import sys

AND2 = 'AND2x2_ASAP7_75t_R'
OR2 = 'OR2x2_ASAP7_75t_R'
INV = 'INVx1_ASAP7_75t_R'


def fail(message):
    raise SystemExit(f'eco_join: {message}')


def read_netlist(path):
    pins = {}
    masters = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in re.findall(r'\n\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\);', text, re.S):
        pins[name.lstrip('\\')] = dict(re.findall(r'\.(\w+)\(\s*([^()\s]*)\s*\)', body))
        masters[name.lstrip('\\')] = master
    if not pins:
        fail(f'{path} holds no instances')
    return pins, masters


def read_join(path):
    joins = []
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    for number, line in enumerate(text.split('\n'), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'register' and len(words) == 3:
            joins.append({'register': words[1], 'pin': words[2], 'all': [], 'any': []})
        elif words[0] in ('all', 'any') and len(words) > 1 and joins:
            terms = []
            for word in words[1:]:
                match = re.fullmatch(r'(\S+)/(\w+)=([01])', word)
                if not match:
                    fail(f'{path}:{number}: unparsed term {word}')
                terms.append((match.group(1), match.group(2), int(match.group(3))))
            if words[0] == 'all':
                joins[-1]['all'].extend(terms)
            else:
                joins[-1]['any'].append(terms)
        else:
            fail(f'{path}:{number}: unparsed line')
    if not joins:
        fail(f'{path} names no register')
    return joins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('plan')
    parser.add_argument('netlist')
    parser.add_argument('join')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--bypass-buffers', action='store_true',
                        help='take the old data net ahead of the buffers that drive the register pin alone')
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    pins, masters = read_netlist(arguments.netlist)
    joins = read_join(arguments.join)
    prefix = plan['prefix']
    changed = {(change['register'], change['pin']) for change in plan['reconnect']}
    joined = {(join['register'], join['pin']) for join in joins}
    if changed != joined:
        fail(f'the join file names {sorted(joined)}, the plan changes {sorted(changed)}')

    cells = []
    made = {}

    def cell(master, inputs, key):
        if key in made:
            return made[key]
        net = f'{prefix}join_{len(cells)}'
        cells.append({'master': master, 'name': f'{prefix}join_cell_{len(cells)}', 'pins': {**inputs, 'Y': net}})
        made[key] = net
        return net

    def output_net(instance, pin):
        net = pins.get(instance, {}).get(pin)
        if not net:
            fail(f'{instance}/{pin} is not connected in {arguments.netlist}')
        return net

    def literal(term):
        instance, pin, value = term
        net = output_net(instance, pin)
        return net if value else cell(INV, {'A': net}, ('inv', net))

    def chain(master, nets, kind):
        result = nets[0]
        for net in nets[1:]:
            result = cell(master, {'A': result, 'B': net}, (kind, result, net))
        return result

    # The old data net is taken ahead of any chain of buffers that drives the
    # register pin alone. Layout repair put two hold buffers (59 ps at SS)
    # before each header register, and the spare gates that the term adds
    # give the hold path as much delay again.
    loads = {}
    drivers = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if re.match(r'BUFx', masters[instance]) and pin == 'Y':
                drivers[net] = instance
            else:
                loads[net] = loads.get(net, 0) + 1

    def data_net(instance, pin):
        net = output_net(instance, pin)
        bypassed = []
        while arguments.bypass_buffers and net in drivers and loads.get(net) == 1:
            bypassed.append(drivers[net])
            net = pins[drivers[net]]['A']
        return net, bypassed

    reconnect = []
    report = []
    for join in joins:
        old, bypassed = data_net(join['register'], join['pin'])
        terms = [literal(term) for term in join['all']]
        terms += [chain(OR2, [literal(term) for term in group], 'or') for group in join['any']]
        if not terms:
            fail(f'{join["register"]} has no term')
        condition = chain(AND2, terms, 'and')
        new = cell(OR2, {'A': old, 'B': condition}, ('or', old, condition))
        reconnect.append({'register': join['register'], 'pin': join['pin'], 'net': new})
        report.append(f'join {join["register"]}/{join["pin"]} old {old} terms {len(join["all"])} all '
                      f'{len(join["any"])} any -> {new}' + (f' bypassing {" ".join(bypassed)}' if bypassed else ''))

    plan = dict(plan, cells=cells, reconnect=reconnect, new_nets=[c['pins']['Y'] for c in cells])
    with open(arguments.out, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report + [f'cells {len(cells)}']) + '\n')
    print(f'eco_join: {len(joins)} register pins joined to their old data nets with {len(cells)} cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
