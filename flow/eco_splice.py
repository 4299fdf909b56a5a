#!/usr/bin/env python3
"""Wiring of a metal ECO in the base's DEF.

prune: each net that loses pins keeps its wiring but the branches that
served those pins, so that its other masks stay as they are. A net whose
remaining pins would no longer be joined is routed again instead, and so is
one whose wiring lies on the layers that the change redraws anyway.

join: the nets that the scratch session routed go into the pruned DEF. A
tapped net keeps its own wiring and gains that of its scratch net, whose pin
was a segment of its wiring. Every other line of the base stays as it is.

retry: after design-rule markers on the joined layout, the nets to route
again in full in the next round, or the spares to leave free in the next
mapping.

usage: eco_splice.py prune BASE.def EDITS.json LEF... --out PRUNED.def --report PRUNE.txt --layers BOTTOM TOP [--reroute-file LIST]
       eco_splice.py join BASE.def PRUNED.def SCRATCH.def ROUTE.txt EDITS.json LEF... --out FINAL.def --report SPLICE.txt
       eco_splice.py retry DRC.rpt EDITS.json BASE.def --reroute-file LIST --avoid-file LIST
"""

import argparse
import json
import re
import sys
from collections import defaultdict


def fail(message):
    raise SystemExit(f'eco_splice: {message}')


# DEF nets

def read_nets(path):
    """The NETS section as (lines before, {name: entry text}, order, lines after)."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith('NETS ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None:
        fail(f'{path} has no NETS section')
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.startswith('    - '):
            name = line.split()[1]
            if name in entries:
                fail(f'{path} lists net {name} twice')
            entries[name] = [line]
            order.append(name)
        elif name is None:
            fail(f'unparsed line in the NETS section of {path}: {line.strip()[:80]}')
        else:
            entries[name].append(line)
    declared = int(lines[start].split()[1])
    if declared != len(order):
        fail(f'{path} declares {declared} nets and lists {len(order)}')
    return lines[:start], {n: ''.join(t) for n, t in entries.items()}, order, lines[end:]


def split_entry(text):
    """A net entry as (name, connections, properties, wiring clauses)."""
    body = ' '.join(text.split())
    if not body.startswith('- ') or not body.endswith(';'):
        fail(f'unparsed net entry: {body[:80]}')
    body = body[2:-1].strip()
    name, _, body = body.partition(' ')
    routed = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', body)
    wiring = ''
    if routed:
        wiring = body[routed.start():]
        body = body[:routed.start()]
    head, plus, rest = body.partition('+')
    connections = re.findall(r'\( (\S+) (\S+) \)', head)
    properties = (plus + rest).strip()
    clauses = []
    if wiring:
        clauses = [part.strip() for part in re.split(r'\s+NEW\s+', wiring[len(f'+ {routed.group(1)} '):].strip())]
    return name, connections, properties, clauses


def join_entry(name, connections, properties, clauses):
    lines = []
    line = f'    - {name}'
    for a, b in connections:
        word = f'( {a} {b} )'
        if len(line) + len(word) > 180:
            lines.append(line)
            line = '     '
        line += ' ' + word
    if properties:
        line += ' ' + properties
    lines.append(line)
    for i, clause in enumerate(clauses):
        lines.append(('      + ROUTED ' if i == 0 else '      NEW ') + clause)
    return '\n'.join(lines) + ' ;\n'


def write_def(path, head, entries, order, tail):
    with open(path, 'w') as out:
        out.writelines(head)
        out.write(f'NETS {len(order)} ;\n')
        for name in order:
            out.write(entries[name])
        out.writelines(tail)


# Geometry: technology and cells from LEF, placements and vias from DEF

class Views:
    def __init__(self, lefs, def_head, units):
        self.units = units
        self.width = {}
        self.vias = {}            # name -> [(layer, x1, y1, x2, y2)] around the origin
        self.cut = set()
        self.macros = {}          # name -> (width, height, {pin: [(layer, box)]})
        for path in lefs:
            self.read_lef(path)
        self.read_def_head(''.join(def_head))

    def scale(self, value):
        return round(float(value) * self.units)

    def read_lef(self, path):
        block = None
        layer = None
        via = None
        macro = None
        pin = None
        shape_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(';', ' ; ').split()
                if not words:
                    continue
                key = words[0]
                if key == 'PROPERTYDEFINITIONS':
                    block = 'properties'
                elif block == 'properties':
                    if key == 'END' and words[1:2] == ['PROPERTYDEFINITIONS']:
                        block = None
                elif key == 'LAYER' and block is None and macro is None and via is None:
                    block, layer = 'layer', words[1]
                elif key == 'VIA' and macro is None and block is None:
                    via = words[1]
                    self.vias[via] = []
                elif key == 'MACRO':
                    macro = words[1]
                    self.macros[macro] = [0, 0, defaultdict(list)]
                elif key == 'END' and len(words) > 1:
                    if block == 'layer' and words[1] == layer:
                        block = layer = None
                    elif via and words[1] == via:
                        via = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif macro and pin and words[1] == pin:
                        pin = None
                elif block == 'layer':
                    if key == 'TYPE' and words[1] == 'CUT':
                        self.cut.add(layer)
                    if key == 'WIDTH' and len(words) >= 3 and words[2] == ';' and layer not in self.width:
                        self.width[layer] = self.scale(words[1])
                elif via:
                    if key == 'LAYER':
                        shape_layer = words[1]
                    elif key == 'RECT':
                        x1, y1, x2, y2 = (self.scale(v) for v in words[1:5])
                        self.vias[via].append((shape_layer, x1, y1, x2, y2))
                elif macro:
                    if key == 'SIZE':
                        self.macros[macro][0] = self.scale(words[1])
                        self.macros[macro][1] = self.scale(words[3])
                    elif key == 'PIN':
                        pin = words[1]
                    elif pin and key == 'LAYER':
                        shape_layer = words[1]
                    elif pin and key == 'RECT':
                        x1, y1, x2, y2 = (self.scale(v) for v in words[1:5])
                        self.macros[macro][2][pin].append((shape_layer, x1, y1, x2, y2))
                    elif pin and key == 'POLYGON':
                        values = [self.scale(v) for v in words[1:] if v != ';']
                        xs, ys = values[0::2], values[1::2]
                        self.macros[macro][2][pin].append((shape_layer, min(xs), min(ys), max(xs), max(ys)))

    def read_def_head(self, text):
        self.rules = defaultdict(dict)
        section = re.search(r'^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES', text, flags=re.S | re.M)
        if section:
            for entry in section.group(1).split(';'):
                words = entry.split()
                if len(words) < 2 or words[0] != '-':
                    continue
                for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', entry):
                    self.rules[words[1]][layer] = int(width)
        section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, flags=re.S | re.M)
        if not section:
            return
        for entry in section.group(1).split(';'):
            words = entry.split()
            if len(words) < 2 or words[0] != '-':
                continue
            name = words[1]
            rects = re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
            if rects:
                self.vias[name] = [(l, int(a), int(b), int(c), int(d)) for l, a, b, c, d in rects]
                continue
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', entry)
            cut = re.search(r'\+ CUTSIZE (\d+) (\d+)', entry)
            spacing = re.search(r'\+ CUTSPACING (\d+) (\d+)', entry)
            enclosure = re.search(r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', entry)
            rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', entry)
            if not (layers and cut and spacing and enclosure) or '+ ORIGIN' in entry or '+ OFFSET' in entry:
                self.vias[name] = None
                continue
            rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
            width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
            height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
            bottom, cut_layer, top = layers.groups()
            bx, by, tx, ty = (int(v) for v in enclosure.groups())
            self.vias[name] = [
                (bottom, -width // 2 - bx, -height // 2 - by, width // 2 + bx, height // 2 + by),
                (cut_layer, -width // 2, -height // 2, width // 2, height // 2),
                (top, -width // 2 - tx, -height // 2 - ty, width // 2 + tx, height // 2 + ty)]

    def via_metals(self, name):
        shapes = self.vias.get(name)
        if not shapes:
            fail(f'via {name} has no geometry')
        return [s for s in shapes if s[0] not in self.cut], shapes


def placed(views, master, x, y, orient, box):
    width, height, _ = views.macros[master]
    layer, x1, y1, x2, y2 = box
    if orient == 'N':
        return (layer, x + x1, y + y1, x + x2, y + y2)
    if orient == 'FS':
        return (layer, x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == 'S':
        return (layer, x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == 'FN':
        return (layer, x + width - x2, y + y1, x + width - x1, y + y2)
    fail(f'orientation {orient} is not handled')


def read_components(path):
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS '):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s+- (\S+) (\S+)\s+(?:\+ SOURCE \w+\s+)?\+ (?:PLACED|FIXED|FIRM|COVER) '
                                 r'\( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
    return components


def clause_shapes(clause, views, rule):
    """The metal and cut boxes of one wiring clause."""
    words = clause.split()
    layer = words[0]
    position = 1
    width = views.rules[rule].get(layer, views.width.get(layer)) if rule else views.width.get(layer)
    shapes = []
    last = None
    virtual = False
    while position < len(words):
        word = words[position]
        if word in ('TAPER',):
            width = views.width.get(layer)
            position += 1
        elif word in ('TAPERRULE', 'STYLE', 'MASK'):
            if word == 'TAPERRULE':
                width = views.rules[words[position + 1]].get(layer, views.width.get(layer))
            position += 2
        elif word == 'VIRTUAL':
            virtual = True
            position += 1
        elif word == '(':
            close = words.index(')', position)
            values = words[position + 1:close]
            position = close + 1
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if last is not None and not virtual:
                (ax, ay, ae), (bx, by, be) = sorted([last, point])
                half = width // 2
                if ay == by:
                    shapes.append((layer, ax - ae, ay - half, bx + be, ay + half))
                elif ax == bx:
                    (ax, ay, ae), (bx, by, be) = sorted([last, point], key=lambda p: p[1])
                    shapes.append((layer, ax - half, ay - ae, ax + half, by + be))
                else:
                    fail(f'diagonal wire in clause {clause}')
            virtual = False
            last = point
        elif word == 'RECT':
            close = words.index(')', position)
            a, b, c, d = (int(v) for v in words[position + 2:close])
            shapes.append((layer, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
            position = close + 1
        else:
            metals, every = views.via_metals(word)
            for shape_layer, a, b, c, d in every:
                shapes.append((shape_layer, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
            others = [m[0] for m in metals if m[0] != layer]
            if others:
                layer = others[0]
                width = views.rules[rule].get(layer, views.width.get(layer)) if rule else views.width.get(layer)
            position += 1
    return shapes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def components_of(nodes, shapes):
    """Groups of nodes joined by touching shapes."""
    parent = {n: n for n in nodes}

    def root(n):
        while parent[n] != n:
            parent[n] = parent[parent[n]]
            n = parent[n]
        return n

    items = [(n, s) for n in nodes for s in shapes[n]]
    by_layer = defaultdict(list)
    for n, s in items:
        by_layer[s[0]].append((n, s))
    for layer, group in by_layer.items():
        group.sort(key=lambda item: item[1][1])
        for i, (n, s) in enumerate(group):
            for m, t in group[i + 1:]:
                if t[1] > s[3]:
                    break
                if touch(s, t):
                    parent[root(n)] = root(m)
    groups = defaultdict(set)
    for n in nodes:
        groups[root(n)].add(n)
    return list(groups.values())


def prune_net(entry, lost, views, components, layers):
    """(kept clauses, note) for a net that loses the pins in lost; kept is
    None where the net must be routed again. Only clauses on the ECO's masks
    (layers, the bottom and top metals) are removed, so a pin leaves through
    its via and held wiring stays, dead ends too."""
    name, connections, properties, clauses = split_entry(entry)
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', properties)
    rule = rule.group(1) if rule else None
    shapes = {}
    for i, clause in enumerate(clauses):
        shapes[('clause', i)] = clause_shapes(clause, views, rule)
    pins = []
    for instance, pin in connections:
        if instance == 'PIN':
            return None, 'has a port'
        master, x, y, orient = components[instance]
        key = ('pin', instance, pin)
        shapes[key] = [placed(views, master, x, y, orient, box) for box in views.macros[master][2][pin]]
        pins.append(key)
    if len(components_of(list(shapes), shapes)) != 1:
        return None, 'its wiring does not read as one piece'
    lost_keys = [('pin', i, p) for i, p in lost]
    kept_pins = [p for p in pins if p not in lost_keys]
    if len(kept_pins) < 2:
        return [], 'joins nothing once its pins are gone'
    alive = {k for k in shapes if k[0] == 'clause'}
    held = {k for k in alive if not all(within(layer, *layers) for layer in clause_layers(clauses[k[1]], views))}
    for key in list(alive):
        if any(touch(s, t) for s in shapes[key] for lost_key in lost_keys for t in shapes[lost_key]):
            if key in held:
                return None, f'reaches a pin it loses on a held mask ({clauses[key[1]][:40]})'
            alive.discard(key)

    # Dead ends go, back to where the wiring still joins kept pins: a wire
    # with one neighbour at most, a via left with metal on one side only,
    # and a patch on nothing.
    def neighbours(key, shape_filter=None):
        found = set()
        own = [s for s in shapes[key] if shape_filter is None or s[0] == shape_filter]
        for other in list(alive) + kept_pins:
            if other != key and any(touch(s, t) for s in own for t in shapes[other]):
                found.add(other)
        return found

    while True:
        removed = False
        for key in sorted(alive):
            clause = clauses[key[1]]
            on_pin = any(touch(s, t) for s in shapes[key] for pin in kept_pins for t in shapes[pin])
            words = clause.split()
            if ' RECT ' in f' {clause} ':
                dead = not neighbours(key)
            elif any(word in views.vias for word in words[1:]) and words.count('(') == 1:
                metals = sorted({s[0] for s in shapes[key] if s[0] not in views.cut})
                dead = any(not neighbours(key, layer) for layer in metals)
            else:
                dead = not on_pin and len(neighbours(key)) <= 1
            if dead and key not in held:
                alive.discard(key)
                removed = True
        if not removed:
            break
    groups = components_of(list(alive) + kept_pins, shapes)
    if any(not set(kept_pins) <= group for group in groups if group & set(kept_pins)):
        return None, 'its other pins would be cut apart'
    kept = [clauses[i] for _, i in sorted(alive)]
    return kept, f'keeps {len(kept)} of {len(clauses)} clauses'


def via_layers(views, name):
    shapes = views.vias.get(name)
    return {s[0] for s in shapes} if shapes else set()


def clause_layers(clause, views):
    """The masks that a clause draws: its wire's metal, where it has a wire,
    and the cut layer of each via. A via's enclosures sit on the metals that
    it joins and count with the cut."""
    words = clause.split()
    found = {words[0]} if clause.count('(') > 1 or ' RECT ' in f' {clause} ' else set()
    for word in words[1:]:
        if word in views.vias:
            found |= via_layers(views, word) & views.cut
    return found


def absolute(clause):
    """A wiring clause with every * written out, to compare clauses."""
    words = clause.split()
    last = [None, None]
    out = []
    i = 0
    while i < len(words):
        if words[i] != '(':
            out.append(words[i])
            i += 1
            continue
        close = words.index(')', i)
        inside = words[i + 1:close]
        if i == 0 or words[i - 1] != 'RECT':
            for axis in (0, 1):
                if inside[axis] == '*':
                    inside[axis] = last[axis]
            last = inside[:2]
        out.extend(['('] + inside + [')'])
        i = close + 1
    return ' '.join(out)


def within(layer, bottom, top):
    """Whether a metal or cut layer lies between the metal layers bottom and
    top, with the cuts that join them and the cut below bottom."""
    match = re.match(r'^([MV])(\d+)$', layer)
    if not match:
        return False
    level = int(match.group(2))
    if match.group(1) == 'M':
        return int(bottom[1:]) <= level <= int(top[1:])
    return int(bottom[1:]) - 1 <= level < int(top[1:])


def units_of(head):
    for line in head:
        if line.startswith('UNITS DISTANCE MICRONS'):
            return int(line.split()[3])
    fail('the DEF gives no units')


def prune(arguments):
    head, entries, order, tail = read_nets(arguments.base)
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    views = Views(arguments.lefs, head, units_of(head))
    components = read_components(arguments.base)
    lost = defaultdict(list)
    for instance, pin, net in edits['lost']:
        lost[net].append((instance, pin))
    reroute = set()
    if arguments.reroute_file:
        with open(arguments.reroute_file) as handle:
            reroute = {line.strip() for line in handle if len(line.split()) == 1}
    report = open(arguments.report, 'w')
    for net, pins in sorted(lost.items()):
        if net not in entries:
            fail(f'no net {net} in the base')
        net_clauses = split_entry(entries[net])[3]
        if net in reroute:
            kept, note = None, 'is routed again after design-rule markers beside it'
        elif all(
                within(layer, *arguments.layers) for clause in net_clauses
                for layer in clause_layers(clause, views)):
            # Its wiring lies on the masks that the change redraws anyway, so
            # it is routed again in full with the new nets, which gives the
            # router the room around the pins it leaves.
            kept, note = None, f'lies on {" to ".join(arguments.layers)}'
        else:
            kept, note = prune_net(entries[net], pins, views, components, arguments.layers)
        name, connections, properties, _ = split_entry(entries[net])
        if kept is None:
            entries[net] = join_entry(name, connections, properties, [])
            report.write(f'reroute {net} {note}\n')
        else:
            entries[net] = join_entry(name, connections, properties, kept)
            report.write(f'pruned {net} {note}\n')
    report.close()
    write_def(arguments.out, head, entries, order, tail)


def join(arguments):
    head, base, order, tail = read_nets(arguments.base)
    _, pruned, _, _ = read_nets(arguments.pruned)
    _, scratch, _, _ = read_nets(arguments.scratch)
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    views = Views(arguments.lefs, head, units_of(head))

    classes = defaultdict(list)
    with open(arguments.route_report) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ('rerouted', 'tapped'):
                classes[words[0]].append(words[1])
    lost = defaultdict(list)
    for instance, pin, net in edits['lost']:
        lost[net].append((instance, pin))
    gained = defaultdict(list)
    for instance, pin, net in edits['edits']:
        gained[net].append((instance, pin))

    final = dict(pruned)
    added = []
    for name in classes['rerouted']:
        if name not in scratch:
            fail(f'the scratch session has no net {name}')
        if 'eco_tap_' in scratch[name]:
            fail(f'{name} holds a scratch pin')
        final[name] = scratch[name]
        if name not in base:
            added.append(name)
    edited = (set(lost) | set(gained)) - set(classes['rerouted'])
    for name in sorted(edited):
        if name not in pruned:
            fail(f'edited net {name} is not in the base')
        _, connections, properties, clauses = split_entry(pruned[name])
        connections = [c for c in connections if c not in lost[name]] + gained[name]
        if name in classes['tapped']:
            tap = f'eco_tap_{name}'
            if tap not in scratch:
                fail(f'the scratch session has no net {tap}')
            _, tap_connections, _, tap_clauses = split_entry(scratch[tap])
            if sorted(c for c in tap_connections if c != ('PIN', tap)) != sorted(gained[name]) or not tap_clauses:
                fail(f'scratch net {tap} does not join the new pins of {name}')
            clauses = clauses + tap_clauses
        elif gained[name]:
            fail(f'{name} gains pins but was neither tapped nor routed again')
        final[name] = join_entry(name, connections, properties, clauses)
    missing = set(edits['new_nets']) - set(added)
    if missing:
        fail(f'new nets not routed: {" ".join(sorted(missing))}')

    # Layers whose shapes change
    report = open(arguments.report, 'w')
    changed_layers = set()
    changed = sorted(set(classes['rerouted']) | edited)
    for name in changed:
        old = {absolute(c) for c in split_entry(base[name])[3]} if name in base else set()
        new = {absolute(c) for c in split_entry(final[name])[3]}
        layers = set()
        for clause in old ^ new:
            layers |= clause_layers(clause, views)
        changed_layers |= layers
        report.write(f'net {name} clauses_removed {len(old - new)} clauses_added {len(new - old)} '
                     f'layers {" ".join(sorted(layers))}\n')
    report.write(f'nets_rerouted {len(changed)}\n')
    report.write(f'nets_added {len(added)}\n')
    report.write(f'layers_changed {" ".join(sorted(changed_layers))}\n')
    report.close()
    write_def(arguments.out, head, final, order + added, tail)
    print(f'eco_splice: {len(changed)} nets with new wiring ({len(added)} new, {len(classes["tapped"])} tapped); '
          f'layers changed: {" ".join(sorted(changed_layers))}')


def retry(arguments):
    """Exit 0 without design-rule markers. With markers, the pruned nets
    beside them are added to the list to route again in full, and a tapped
    net beside them is to take its next segment as tap (exit 1). A marker
    beside a spare that the edits use, on a net of that spare, puts the
    spare on the avoid list instead (exit 3, to map again): the new nets are
    routed again every round and would meet the same way, and routing the
    island's tie net again would redraw its M4. The exit is 2 where nothing
    is left to change."""
    with open(arguments.drc) as handle:
        text = handle.read()
    records = text.split('violation type:')[1:]
    if not records:
        print('eco_splice: no design-rule markers')
        return 0
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    lines = []
    try:
        with open(arguments.reroute_file) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except FileNotFoundError:
        pass
    components = read_components(arguments.base)
    with open(arguments.base) as handle:
        units = units_of(line for line in handle if line.startswith('UNITS'))
    pruned = {net for _, _, net in edits['lost']}
    gained = {net for _, _, net in edits['edits']} - set(edits['new_nets'])
    spare_nets = defaultdict(set)
    for instance, _, net in edits['edits']:
        if instance.startswith('spare_'):
            spare_nets[instance].add(net)
    added = []
    avoided = []
    for record in records:
        names = set(re.findall(r'net:(\S+)', record))
        box = re.search(r'bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)', record)
        if not box:
            fail(f'unparsed design-rule marker: {record.strip()[:80]}')
        x1, y1, x2, y2 = (float(v) * units for v in box.groups())

        def distance(instance):
            _, x, y, _ = components[instance]
            return max(x1 - x, x - x2, 0) + max(y1 - y, y - y2, 0)

        near = sorted(instance for instance, nets in spare_nets.items()
                      if nets & names and distance(instance) <= arguments.spare_reach * units)
        if near:
            avoided += [instance for instance in near if instance not in avoided]
            continue
        for net in sorted(names):
            changes = []
            if net in pruned:
                changes.append(net)
            if net in gained and net not in pruned and f'tap {net}' not in added and lines.count(f'tap {net}') < 3:
                changes.append(f'tap {net}')
            for change in changes:
                if change not in added and (change.startswith('tap ') or change not in lines):
                    added.append(change)
    if avoided:
        print(f'eco_splice: {len(records)} design-rule markers; spares to avoid: {", ".join(avoided)}')
        with open(arguments.avoid_file, 'a') as handle:
            handle.write(''.join(f'{name}\n' for name in avoided))
        return 3
    print(f'eco_splice: {len(records)} design-rule markers; next round: {", ".join(added) or "nothing new"}')
    if not added:
        return 2
    with open(arguments.reroute_file, 'w') as handle:
        handle.write(''.join(f'{line}\n' for line in lines + added))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prune')
    first.add_argument('base')
    first.add_argument('edits')
    first.add_argument('lefs', nargs='+')
    first.add_argument('--out', required=True)
    first.add_argument('--report', required=True)
    first.add_argument('--reroute-file', help='nets to route again in full, one a line')
    first.add_argument('--layers', nargs=2, metavar=('BOTTOM', 'TOP'), required=True,
                       help="the ECO's metals: a net whose wiring stays on them and the cuts below and between is "
                            'routed again in full, and no other mask loses a shape')
    second = commands.add_parser('join')
    second.add_argument('base')
    second.add_argument('pruned')
    second.add_argument('scratch')
    second.add_argument('route_report')
    second.add_argument('edits')
    second.add_argument('lefs', nargs='+')
    second.add_argument('--out', required=True)
    second.add_argument('--report', required=True)
    third = commands.add_parser('retry')
    third.add_argument('drc')
    third.add_argument('edits')
    third.add_argument('base', help='the base DEF, for the places of the spares')
    third.add_argument('--spare-reach', type=float, default=3.0,
                       help='farthest (um) from a marker that a spare on its nets is avoided')
    third.add_argument('--reroute-file', required=True)
    third.add_argument('--avoid-file', required=True, help='spares for the next mapping to leave free, one a line')
    arguments = parser.parse_args()
    if arguments.command == 'prune':
        return prune(arguments)
    if arguments.command == 'retry':
        return retry(arguments)
    return join(arguments)


if __name__ == '__main__':
    sys.exit(main())
