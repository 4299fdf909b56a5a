#!/usr/bin/env python3
"""Test layouts for check_spares.py: spare islands added to a routed DEF, and copies broken one way each"""

import argparse
import bisect
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_spares  # noqa: E402

FILLERS = ("FILLER", "DECAP")


def plan_islands(layout, macros, sites, kinds, spacing):
    """Islands on a square lattice, each cell in the nearest filler space.
    Returns the islands and the fillers that they replace."""
    dbu = layout.dbu
    orients = {y: orient for _, _, _, y, orient, _, _ in layout.rows}
    site, height = (round(size * dbu) for size in sites[layout.rows[0][1]])

    # Filler stretches of each row
    fillers = {}
    for component in layout.components.values():
        if component.master.startswith(FILLERS):
            width = round(macros[component.master].size[0] * dbu)
            fillers.setdefault(component.y, []).append((component.x, component.x + width, component.name))
    space = {}
    for y, cells in fillers.items():
        stretches = []
        for x0, x1, _ in sorted(cells):
            if stretches and stretches[-1][1] == x0:
                stretches[-1] = (stretches[-1][0], x1)
            else:
                stretches.append((x0, x1))
        space[y] = stretches

    width = max(x + (across - 1) * step for _, _, x, _, _, across, step in layout.rows)
    top = max(layout.rows, key=lambda row: row[3])[3] + height
    step = round(spacing * dbu)
    islands = []
    replaced = set()
    number = 0
    for target_y in range(step // 2, top, step):
        for target_x in range(step // 2, width, step):
            cells = []
            for kind, master in kinds.items():
                cell_width = round(macros[master].size[0] * dbu)
                best = None
                nearby = range(target_y - 20 * height, target_y + 20 * height + 1)
                for y in sorted(y for y in space if y in nearby):
                    rise = abs(y + height // 2 - target_y)
                    stretches = space[y]
                    middle = bisect.bisect_left(stretches, (target_x, 0))
                    for x0, x1 in stretches[max(0, middle - 40):middle + 40]:
                        if x1 - x0 < cell_width:
                            continue
                        x = min(max(target_x - cell_width // 2, x0), x1 - cell_width)
                        x = x0 + ((x - x0) // site) * site
                        cost = abs(x + cell_width // 2 - target_x) + rise
                        if best is None or cost < best[0]:
                            best = (cost, y, x)
                if best is None:
                    sys.exit(f"check_spares_inputs: no filler space near ({target_x}, {target_y})")
                _, y, x = best
                space[y] = check_spares.subtract(space[y], x, x + cell_width)

                # A filler cut in part goes whole, and the rest of it stays free.
                for f0, f1, name in fillers[y]:
                    if f0 < x + cell_width and f1 > x:
                        replaced.add(name)
                cells.append([kind, master, x, y, orients[y]])
            islands.append((f"{number:03d}", cells))
            number += 1
    return islands, replaced


def clock_leaves(layout, macros):
    """Leaf nets of the free-running tree, each with its buffer's place."""
    leaves = []
    for net, connections in layout.nets.items():
        if re.match(r"clknet_leaf_\d+_clk$", net):
            for instance, pin in connections:
                component = layout.components.get(instance)
                if component and macros[component.master].pins[pin][0] == "OUTPUT":
                    leaves.append((component.x, component.y, net))
    return leaves


def write_layout(source, target, islands, replaced, macros, clock, overrides):
    """Copy of the DEF with the islands. overrides maps (instance, pin) to a
    net other than the conventions give."""
    additions = {}
    tie_nets = {}
    components = []
    for number, cells in islands:
        tie = f"spare_{number}_tie_lo"
        tie_nets[tie] = []
        for kind, master, x, y, orient in cells:
            name = f"spare_{number}_{kind}"
            components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n")
            macro = macros[master]
            for pin, (direction, use) in macro.pins.items():
                if use not in ("SIGNAL", "CLOCK"):
                    continue
                if use == "CLOCK":
                    net = clock[number]
                elif direction == "INPUT" or kind == "tielo":
                    net = tie
                else:
                    net = None
                net = overrides.get((name, pin), net)
                if net is None:
                    continue
                if net in tie_nets:
                    tie_nets[net].append(f"( {name} {pin} )")
                else:
                    additions.setdefault(net, []).append(f"( {name} {pin} )")
    tie_lines = [f"    - {net} {' '.join(pins)} + USE SIGNAL ;\n" for net, pins in tie_nets.items() if pins]

    with open(source) as lines, open(target, "w") as out:
        section = None
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                count = int(words[1]) - len(replaced) + len(components)
                out.write(f"COMPONENTS {count} ;\n")
                continue
            if words[:1] == ["NETS"]:
                section = "NETS"
                out.write(f"NETS {int(words[1]) + len(tie_lines)} ;\n")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                out.writelines(components)
            if words[:2] == ["END", "NETS"]:
                out.writelines(tie_lines)
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in replaced:
                continue
            if section == "NETS" and words[:1] == ["-"] and words[1] in additions:
                head, rest = line.split(words[1], 1)
                line = f"{head}{words[1]} {' '.join(additions.pop(words[1]))}{rest}"
            out.write(line)
    if additions:
        sys.exit(f"check_spares_inputs: no nets {sorted(additions)} in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--spacing", type=float, required=True, help="island lattice (um)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    kinds = check_spares.read_kinds(options.kinds)
    macros, sites = check_spares.read_lefs(options.lef)
    layout = check_spares.read_def(options.layout)
    if any(name.startswith("spare_") for name in layout.components):
        sys.exit(f"check_spares_inputs: {options.layout} has spares already")
    islands, replaced = plan_islands(layout, macros, sites, kinds, options.spacing)

    # Each flop on the nearest leaf of the free-running tree
    leaves = clock_leaves(layout, macros)
    clock = {}
    for number, cells in islands:
        _, _, x, y, _ = cells[-1]
        clock[number] = min(leaves, key=lambda leaf: abs(leaf[0] - x) + abs(leaf[1] - y))[2]

    os.makedirs(options.out, exist_ok=True)

    def write(name, changed_islands=islands, overrides=None, changed_clock=clock):
        path = os.path.join(options.out, name)
        write_layout(options.layout, path, changed_islands, replaced, macros, changed_clock, overrides or {})
        print(f"wrote {path}")

    write("good.def")

    # A kind missing: island 007 without its XNOR2
    islands_missing = copy.deepcopy(islands)
    islands_missing[7] = (islands_missing[7][0], [cell for cell in islands_missing[7][1] if cell[0] != "xnor2"])
    write("missing_kind.def", islands_missing)

    # A point out of reach: island 000 at the south-west corner taken out
    write("far_point.def", islands[1:])

    # An input off its tie net: spare_003_nand2_0 A on a signal net
    write("untied_input.def", overrides={("spare_003_nand2_0", "A"): "_00001_"})

    # An output on a net: spare_005_inv_1 Y joins a signal net
    write("driving_output.def", overrides={("spare_005_inv_1", "Y"): "_00002_"})

    # A flop off the tree: spare_002_sdff CLK left on the port's net
    clock_root = dict(clock)
    clock_root["002"] = "clk"
    write("off_tree.def", changed_clock=clock_root)

    # A used spare as an ECO would leave it, and the same moved by one site
    used = {("spare_004_inv_0", "A"): "_00003_", ("spare_004_inv_0", "Y"): "_00004_"}
    write("used.def", overrides=used)
    islands_moved = copy.deepcopy(islands)
    for cell in islands_moved[4][1]:
        if cell[0] == "inv_0":
            cell[2] += 54
    write("used_moved.def", islands_moved, overrides=used)
    with open(os.path.join(options.out, "spares_used.txt"), "w") as table:
        table.write("# instance kind\nspare_004_inv_0 inv_0\n")


if __name__ == "__main__":
    main()
