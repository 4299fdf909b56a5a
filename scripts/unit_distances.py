#!/usr/bin/env python3
"""Distances between the register centroids of units along a path, from a DEF.

usage: unit_distances.py DEF UNIT [UNIT ...]
Prints each hop (Manhattan, um) and the sum. Fails on a unit with no register.
"""
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")


def centroids(def_file, units):
    sums = {unit: [0.0, 0.0, 0] for unit in units}
    scale = 1000.0
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                name, master, x, y = match.groups()
                unit = name.split(".")[0]
                if unit in sums and REGISTER.match(master):
                    total = sums[unit]
                    total[0] += int(x) / scale
                    total[1] += int(y) / scale
                    total[2] += 1
    result = {}
    for unit, (x, y, count) in sums.items():
        if count == 0:
            sys.exit(f"unit_distances: {unit} has no placed register in {def_file}")
        result[unit] = (x / count, y / count, count)
    return result


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    def_file, units = sys.argv[1], sys.argv[2:]
    points = centroids(def_file, units)
    total = 0.0
    for unit in units:
        x, y, count = points[unit]
        print(f"{unit:24s} registers {count:6d} at ({x:8.1f}, {y:7.1f}) um")
    for first, second in zip(units, units[1:]):
        (x0, y0, _), (x1, y1, _) = points[first], points[second]
        hop = abs(x1 - x0) + abs(y1 - y0)
        total += hop
        print(f"hop {first} -> {second}: {hop:.1f} um")
    print(f"path {total:.1f} um")


if __name__ == "__main__":
    main()
