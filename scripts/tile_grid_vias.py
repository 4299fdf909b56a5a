#!/usr/bin/env python3
"""M5-to-M6 vias of the top's grid on each tile's M5 supply straps, from a DEF and the tile's LEF.

usage: tile_grid_vias.py DEF TILE_LEF
For each tile instance, prints its orientation and, for VDD and VSS, how many
of its straps take a via of their own net and the fewest and most vias on a
strap. Exits 1 when a strap of some tile has no via, or when no tile or no
via is found.
"""
import re
import sys


def lef_straps(lef_file):
    """{net: [(x0, x1)]} of the M5 rectangles of VDD and VSS, and the size."""
    text = open(lef_file).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if not block:
            sys.exit(f"tile_grid_vias: no pin {net} in {lef_file}")
        straps[net] = [(float(x0), float(x1)) for x0, x1 in
                       re.findall(r"RECT\s+(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+", block.group(1).split("LAYER M5")[1])]
    return straps, float(size.group(1)), float(size.group(2))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_file, lef_file = sys.argv[1:]
    straps, width, height = lef_straps(lef_file)

    scale = None
    tiles = {}
    vias = {"VDD": [], "VSS": []}
    section = None
    net = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (u_tile\d+) mseg_tile \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, x, y, orient = match.groups()
                    tiles[name] = (int(x) / scale, int(y) / scale, orient)
            elif section == "special":
                match = re.match(r"\s*- (\w+)", line)
                if match:
                    net = match.group(1)
                for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (via5_6\S*|VIA56\S*)", line):
                    if net in vias:
                        vias[net].append((int(x) / scale, int(y) / scale))
    if not tiles or not any(vias.values()):
        sys.exit(f"tile_grid_vias: {len(tiles)} tiles and {sum(map(len, vias.values()))} M5-M6 vias found")

    failed = False
    for name in sorted(tiles, key=lambda tile: int(tile[6:])):
        x0, y0, orient = tiles[name]
        report = []
        for supply in ("VDD", "VSS"):
            counts = []
            for left, right in straps[supply]:
                # R180 (S) and MY (FN) mirror x about the tile's middle.
                if orient in ("S", "FN"):
                    left, right = width - right, width - left
                low, high = x0 + left, x0 + right
                counts.append(sum(low <= x <= high and y0 <= y <= y0 + height for x, y in vias[supply]))
            joined = sum(count > 0 for count in counts)
            failed |= joined < len(counts)
            report.append(f"{supply} {joined} of {len(counts)} straps, {min(counts)} to {max(counts)} vias each")
        print(f"{name} {orient}: " + ", ".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
