#!/usr/bin/env python3
"""Spare two-input functions, buffers and inverters within reach of groups of control registers"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402

# Spare cells by master name, as the specification's Spare cells table sorts them
TWO_INPUT = ("NAND2", "NOR2", "AOI22", "OAI22", "AO22", "XOR2", "XNOR2")
BUFFERS = ("BUF",)
INVERTERS = ("INV",)

SYNTHESIS_SUFFIX = re.compile(r"\$.*$")


def read_groups(path):
    """Patterns of each group, in the file's order, with their line numbers."""
    groups = collections.OrderedDict()
    try:
        source = open(path)
    except OSError as error:
        raise check_spares.Unreadable(f"{path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise check_spares.Unreadable(f"{path}:{number}: not GROUP PATTERN: {line.strip()}")
            try:
                pattern = re.compile(words[1])
            except re.error as error:
                raise check_spares.Unreadable(f"{path}:{number}: {error}: {words[1]}")
            groups.setdefault(words[0], []).append((number, pattern))
    if not groups:
        raise check_spares.Unreadable(f"{path}: no groups")
    return groups


def register_name(component_name):
    """u_sequencer.phase\\[2\\]$_DFF_P_ becomes u_sequencer.phase[2]."""
    return SYNTHESIS_SUFFIX.sub("", component_name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser(description="Spare cells within reach of groups of control registers")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and block")
    parser.add_argument("--groups", default="scripts/spare_groups.txt", help="GROUP PATTERN table")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="Manhattan distance from a register to an island's box (um)")
    options = parser.parse_args()

    try:
        groups = read_groups(options.groups)
        macros, _ = check_spares.read_lefs(options.lef)
        layout = check_spares.read_def(options.layout, components_only=True)
    except check_spares.Unreadable as error:
        print(f"FAIL read: {error}")
        print("spare_density: FAIL, an input could not be read")
        return 1

    failures = 0
    dbu = layout.dbu
    missing = sorted({component.master for component in layout.components.values()
                      if component.master not in macros or macros[component.master].size is None})
    for master in missing:
        print(f"FAIL read: no LEF view of {master}")
        failures += 1
    if failures:
        print(f"spare_density {layout.design}: FAIL, views missing")
        return 1

    def box(component):
        width, height = (round(size * dbu) for size in macros[component.master].size)
        if component.orient in check_spares.SWAPPED_ORIENTS:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    # Islands: their boxes and what they hold
    islands = collections.defaultdict(list)
    for name, component in layout.components.items():
        match = check_spares.SPARE_NAME.match(name)
        if match:
            if component.status not in ("PLACED", "FIXED"):
                print(f"FAIL islands: {name} is {component.status}")
                failures += 1
                continue
            islands[match.group(1)].append(component)
    if not islands:
        print(f"FAIL islands: no spare islands in {options.layout}")
        failures += 1
    island_boxes = {}
    contents = {}
    for number, components in islands.items():
        corners = [box(component) for component in components]
        island_boxes[number] = (min(c[0] for c in corners), min(c[1] for c in corners),
                                max(c[2] for c in corners), max(c[3] for c in corners))
        masters = [component.master for component in components]
        contents[number] = (sum(master.startswith(TWO_INPUT) for master in masters),
                            sum(master.startswith(BUFFERS) for master in masters),
                            sum(master.startswith(INVERTERS) for master in masters))

    # Registers: cells with a clock pin, spares left out
    registers = {}
    for name, component in layout.components.items():
        if name.startswith("spare_") or not macros[component.master].pins_of("INPUT", "CLOCK"):
            continue
        if macros[component.master].kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = box(component)
        registers[register_name(name)] = ((x0 + x1) / 2, (y0 + y1) / 2)

    members = collections.OrderedDict()
    for group, patterns in groups.items():
        found = set()
        for number, pattern in patterns:
            matched = {name for name in registers if pattern.fullmatch(name)}
            if not matched:
                print(f"FAIL groups: {options.groups}:{number}: {group} pattern {pattern.pattern} matches no register")
                failures += 1
            found |= matched
        members[group] = sorted(found)
    if failures:
        print(f"spare_density {layout.design}: FAIL, {failures} failures")
        return 1

    def distance(point, island):
        x, y = point
        x0, y0, x1, y1 = island_boxes[island]
        return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)

    limit = options.reach * dbu
    print(f"spare_density {layout.design}: {options.layout}, {len(islands)} islands, reach {options.reach:g} um "
          f"from each register's centre to an island's box")
    print(f"{'group':20s} {'registers':>9s} {'islands':>7s} {'two_input':>9s} {'buffers':>7s} {'inverters':>9s} "
          f"{'fewest':>6s}  register with the fewest two-input functions")
    for group, names in members.items():
        reached = set()
        fewest = None
        for name in names:
            near = [island for island in island_boxes if distance(registers[name], island) <= limit]
            reached.update(near)
            count = sum(contents[island][0] for island in near)
            if fewest is None or count < fewest[0]:
                fewest = (count, name)
        totals = [sum(contents[island][kind] for island in reached) for kind in range(3)]
        print(f"{group:20s} {len(names):9d} {len(reached):7d} {totals[0]:9d} {totals[1]:7d} {totals[2]:9d} "
              f"{fewest[0]:6d}  {fewest[1]}")
    print(f"spare_density {layout.design}: {len(members)} groups counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
