#!/usr/bin/env python3
"""Cells, registers, area and power of the long-wire stages (mseg_pipe instances).

usage: stage_cost.py DEF INSTANCES_TSV LEF...
DEF gives the stages' cells, the sign-off power run's instances.tsv their power,
and the LEFs the cell sizes. Fails when a file is missing or no stage is found.
"""
import collections
import re
import sys

STAGE = re.compile(r"^(u_\w+_pipe\d)\.")
REGISTER = re.compile(r"^(SDF|DFF)")


def sizes(lef_files):
    result = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    result[macro] = float(words[1]) * float(words[3])
    return result


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    def_file, power_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [def_file, power_file, *lefs]:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"stage_cost: {error}")
    area_of = sizes(lefs)
    stages = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    owner = {}
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (\S+) ", line)
            if not match:
                continue
            name, master = match.groups()
            name = name.replace("\\", "")
            stage = STAGE.match(name)
            if not stage:
                continue
            entry = stages[stage.group(1)]
            entry[0] += 1
            entry[1] += bool(REGISTER.match(master))
            if master not in area_of:
                sys.exit(f"stage_cost: no size for {master}")
            entry[2] += area_of[master]
            owner[name] = stage.group(1)
    if not stages:
        sys.exit(f"stage_cost: no stage cell in {def_file}")
    total_power = 0.0
    with open(power_file) as handle:
        header = handle.readline().split("\t")
        if header[0] != "instance" or "total_w" not in header[-1]:
            sys.exit(f"stage_cost: {power_file} is not an instance power table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            total_power += float(fields[5])
            if fields[0] in owner:
                stages[owner[fields[0]]][3] += float(fields[5])
    cells = registers = 0
    area = power = 0.0
    for stage in sorted(stages):
        count, flops, cell_area, watts = stages[stage]
        cells += count
        registers += flops
        area += cell_area
        power += watts
        print(f"{stage:24s} cells {count:5d} registers {flops:5d} area {cell_area:7.1f} um2 power {watts * 1e6:7.1f} uW")
    print(f"stages {len(stages)} cells {cells} registers {registers} area {area:.1f} um2 power {power * 1e3:.3f} mW "
          f"of {total_power * 1e3:.3f} mW in the table")


if __name__ == "__main__":
    main()
