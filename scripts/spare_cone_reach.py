#!/usr/bin/env python3
"""Spare islands around a group of registers in a routed DEF, nearest first.

usage: spare_cone_reach.py DEF REACH NEED PATTERN [PATTERN ...]
An island's distance is the Manhattan gap between its cells' box and the
nearest register whose name matches a pattern (Python regular expressions).
Prints each island within twice the reach, its two-input AND or OR cells
(NAND2, NOR2, AOI22, OAI22, AO22) and inverters, the count of such cells
within the reach, and how far the NEED-th one lies. Fails when no register
or no island is found.
"""
import re
import sys

TWO_INPUT = re.compile(r"_(nand2|nor2)_\d+$|_(aoi22|oai22|ao22)$")
INVERTER = re.compile(r"_inv_\d+$")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def read_components(def_file):
    scale = None
    cells = []
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale))
    if scale is None or not cells:
        sys.exit(f"spare_cone_reach: no units or components in {def_file}")
    return cells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    def_file, reach, need = sys.argv[1], float(sys.argv[2]), int(sys.argv[3])
    patterns = [re.compile(pattern) for pattern in sys.argv[4:]]
    cells = read_components(def_file)

    registers = [(x, y) for name, master, x, y in cells
                 if master.startswith("SDF") and any(p.search(name) for p in patterns)]
    islands = {}
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            island = islands.setdefault(match.group(1), {"box": [x, y, x, y], "two": 0, "inv": 0})
            box = island["box"]
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)
            island["two"] += bool(TWO_INPUT.search(name))
            island["inv"] += bool(INVERTER.search(name))
    if not registers or not islands:
        sys.exit(f"spare_cone_reach: {len(registers)} registers and {len(islands)} islands found")

    xs = [x for x, _ in registers]
    ys = [y for _, y in registers]
    print(f"registers {len(registers)} in x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um")
    ranked = []
    for number, island in islands.items():
        x0, y0, x1, y1 = island["box"]
        gap = min(max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1) for x, y in registers)
        ranked.append((gap, number, island))
    ranked.sort()

    total = 0
    within = 0
    reached = None
    for gap, number, island in ranked:
        total += island["two"]
        if gap <= reach:
            within += island["two"]
        if reached is None and total >= need:
            reached = gap
        if gap <= 2 * reach:
            print(f"island {number} at {gap:6.1f} um: {island['two']} two-input, {island['inv']} inverters")
    print(f"within {reach:g} um: {sum(g <= reach for g, _, _ in ranked)} islands, {within} two-input cells")
    if reached is None:
        print(f"the level holds only {total} two-input cells, fewer than {need}")
    else:
        print(f"{need} two-input cells reach out to {reached:.1f} um")


if __name__ == "__main__":
    main()
