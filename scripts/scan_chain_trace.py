#!/usr/bin/env python3
"""Flops and inverting stages of each top scan chain, traced back from scan_out"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(parts):
    name = parts[0].lstrip("\\")
    if len(parts) == 4 and parts[1] == "[":
        name += "[" + parts[2] + "]"
    return name


def split_nets(words):
    """Nets of one connection, most significant first."""
    if words and words[0] == "{":
        words = words[1:-1]
    nets, current = [], []
    for word in words + [","]:
        if word == ",":
            if current:
                nets.append(net_name(current))
            current = []
        else:
            current.append(word)
    return nets


def read_netlist(path, module):
    """Instances of a module: name -> (cell, {pin: net}), and each net's driver."""
    words = tokens(open(path).read())
    start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == module)
    end = words.index("endmodule", start)
    cells, drivers = {}, {}
    statement = []
    for word in words[start:end]:
        if word != ";":
            statement.append(word)
            continue
        if len(statement) > 3 and statement[0] not in KEYWORDS and statement[2] == "(":
            cell, name = statement[0], statement[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                depth, close = 0, position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    if depth == 0:
                        break
                    close += 1
                nets = split_nets(statement[position + 3:close])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                position = close + 1
                if position < len(statement) and statement[position] == ",":
                    position += 1
            cells[name] = (cell, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in OUTPUT_PINS or base.startswith("east_") or base == "rd_out":
                    drivers[net] = (name, pin)
        statement = []
    return cells, drivers


def reaches(cells, drivers, net, start):
    """Whether buffers alone join net to the input port start."""
    while net != start:
        if net not in drivers:
            return False
        name, _ = drivers[net]
        cell, pins = cells[name]
        if not cell.startswith(("BUF", "HB")):
            return False
        net = pins["A"]
    return True


def trace(cells, drivers, net, start, tile_chain):
    """Flops and inversions from net back to the input port start."""
    flops = inversions = 0
    while net != start:
        if "'" in net:
            raise SystemExit("scan_chain_trace: the constant %s breaks the chain to %s" % (net, start))
        if net not in drivers:
            raise SystemExit("scan_chain_trace: net %s has no driver on the way to %s" % (net, start))
        name, pin = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("SDFH"):
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif cell.startswith("DLL"):
            net = pins["D"]
        elif cell.startswith("AND2") and name.startswith("scan_out_gate_"):
            net = pins["A"]
        elif cell.startswith("AO22") and name.startswith("scan_entry_"):
            net = pins["A1"]
        elif cell.startswith("AND2") and reaches(cells, drivers, pins["A"], start) != reaches(cells, drivers, pins["B"], start):
            # The RTL's gate of scan_in with scan_en in front of tile 0 starts
            # the west-bay chain: the way on is the input that buffers alone
            # join to the port.
            net = pins["A"] if reaches(cells, drivers, pins["A"], start) else pins["B"]
        elif cell == "mseg_tile" and pin.startswith("east_scan_out["):
            bit = pin[len("east_scan_out["):-1]
            tile_flops, tile_inversions = tile_chain(int(bit))
            flops += tile_flops
            inversions += tile_inversions
            net = pins["west_scan_in[%s]" % bit]
        else:
            raise SystemExit("scan_chain_trace: %s (%s) drives %s, which is not a chain element" % (name, cell, net))
    return flops, inversions


def main():
    top_netlist, tile_netlist = sys.argv[1:3]
    top_cells, top_drivers = read_netlist(top_netlist, "mseg")
    tile_cells, tile_drivers = read_netlist(tile_netlist, "mseg_tile")
    tile_chains = {}

    def tile_chain(bit):
        if bit not in tile_chains:
            tile_chains[bit] = trace(tile_cells, tile_drivers, "east_scan_out[%d]" % bit, "west_scan_in[%d]" % bit, None)
        return tile_chains[bit]

    for chain in range(4):
        flops, inversions = trace(top_cells, top_drivers, "scan_out[%d]" % chain, "scan_in[%d]" % chain, tile_chain)
        print("chain %d flops %d inversions %d" % (chain, flops, inversions))


main()
