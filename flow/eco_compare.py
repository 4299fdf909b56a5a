#!/usr/bin/env python3
"""Compares an ECO layout's netlist with the patched synthesis, register by
register, before sign-off's proofs: every input of every register of the
synthesis must carry the same values in the layout over the plan's random
vectors (flow/eco_cones.py). Scan pins, which the synthesis lacks, are left
out, and the scan enable is held at 0. The register pins that the plan
moves are also proved equal by a solver, since random values can miss a
rare condition. Exits 1 on any difference or missing proof.

usage: eco_compare.py PATCHED_SYNTH ECO_NETLIST LEF... LIBERTY... --plan PLAN.json --report REPORT.txt
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (Netlist, Signatures, compared_pins, is_register, prove_equal, read_lef_directions,  # noqa: E402
                       read_liberty_functions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('layout')
    parser.add_argument('views', nargs='+', help='LEF and Liberty files')
    parser.add_argument('--report', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--macros', default='mseg_tile fakeram7_2048x39 fakeram7_256x32')
    parser.add_argument('--hold', default='scan_en', help='input ports held at 0, as in the functional mode')
    arguments = parser.parse_args()

    directions = read_lef_directions([v for v in arguments.views if v.endswith('.lef')])
    functions = read_liberty_functions([v for v in arguments.views if '.lib' in v])
    macros = set(arguments.macros.split())
    patched = Netlist(arguments.patched, directions)
    layout = Netlist(arguments.layout, directions)
    patched_keys = Signatures(patched, macros, functions)
    layout_keys = Signatures(layout, macros, functions)
    for port in arguments.hold.split():
        for keys in (patched_keys, layout_keys):
            keys.memo[port] = 0

    compared = 0
    differing = []
    missing = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not (is_register(master) or master in macros):
            continue
        if name not in layout.cells:
            missing.append(name)
            continue
        layout_pins = layout.cells[name][1]
        for pin in compared_pins(master, pins, directions):
            compared += 1
            if pin not in layout_pins or patched_keys.key(pins[pin]) != layout_keys.key(layout_pins[pin]):
                differing.append(f'{name}/{pin}')

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    unproved = []
    for change in plan['reconnect']:
        name, pin = change['register'], change['pin']
        if name not in layout.cells or not prove_equal(patched_keys, patched.cells[name][1][pin],
                                                        layout_keys, layout.cells[name][1][pin]):
            unproved.append(f'{name}/{pin}')

    with open(arguments.report, 'w') as report:
        report.write(f'pins_proved {len(plan["reconnect"]) - len(unproved)} of {len(plan["reconnect"])}\n')
        for pin in unproved:
            report.write(f'unproved {pin}\n')
        report.write(f'pins_compared {compared}\n')
        report.write(f'pins_differing {len(differing)}\n')
        report.write(f'registers_missing {len(missing)}\n')
        for pin in differing:
            report.write(f'differs {pin}\n')
        for name in missing:
            report.write(f'missing {name}\n')
    print(f'eco_compare: {compared} register and macro input pins compared, {len(differing)} differ, '
          f'{len(missing)} registers missing; {len(plan["reconnect"]) - len(unproved)} of {len(plan["reconnect"])} '
          f'moved pins proved')
    return 1 if differing or missing or unproved else 0


if __name__ == '__main__':
    sys.exit(main())
