#!/usr/bin/env python3
"""Routed wires between each tile's east pins and the next tile's west pins, from a DEF.

usage: abutment_wires.py DEF [TILES]
TILES is the number of tiles in the chain (8). For each abutment, prints the
number of nets, their routed length (min, mean, max, um), the layers they use
and the x range of their wiring. Fails on an abutment with a net missing or
unrouted.
"""
import re
import sys

PIN = re.compile(r"\( (u_tile\d+) ((?:east|west)_\S+) \)")


def segments(route, scale):
    """(layer, length) of each straight piece of a ROUTED statement."""
    pieces = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", route):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            pieces.append((layer, (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale, last, point))
            last = point
    return pieces


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    def_file = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    scale = None
    nets = {}
    inside = False
    statement = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement).replace("\\", "")
                    statement = []
                    pins = PIN.findall(text.split("+")[0])
                    east = [pin for pin in pins if pin[1].startswith("east_")]
                    west = [pin for pin in pins if pin[1].startswith("west_")]
                    if len(east) == 1 and len(west) == 1:
                        route = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                        nets[(east[0], west[0])] = segments(route, scale)
    if scale is None:
        sys.exit(f"abutment_wires: no units in {def_file}")

    failed = False
    for index in range(count - 1):
        launch, capture = f"u_tile{index}", f"u_tile{index + 1}"
        found = {key: value for key, value in nets.items() if key[0][0] == launch and key[1][0] == capture}
        if not found or any(not pieces for pieces in found.values()):
            print(f"abutment_wires: {launch} to {capture}: {len(found)} nets, some unrouted or none")
            failed = True
            continue
        lengths = sorted(sum(piece[1] for piece in pieces) for pieces in found.values())
        layers = {}
        xs = []
        for pieces in found.values():
            for layer, length, start, end in pieces:
                layers[layer] = layers.get(layer, 0.0) + length
                xs += [start[0] / scale, end[0] / scale]
        layer_text = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items()))
        print(f"{launch} -> {capture}: {len(found)} nets, {lengths[0]:.1f} / {sum(lengths) / len(lengths):.1f} / "
              f"{lengths[-1]:.1f} um (min / mean / max), x {min(xs):.3f} to {max(xs):.3f} um, layers (um) {layer_text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
