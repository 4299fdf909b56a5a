#!/usr/bin/env python3
"""The functional and shift periods that the design descriptions and the
sign-off limits give must equal constraints/periods.tcl, the one file that the
constraints, flow scripts, bench runs and models read them from.

Exit 0 only when every period was found and matches; a file that can't be read
or gives no period fails."""

import glob
import json
import sys
import tomllib

failures = 0


def check(where, found, wanted):
    global failures
    if found is None or abs(found - wanted) > 1e-9:
        failures += 1
        print(f"FAIL {where}: {found} ns, periods give {wanted} ns")
    else:
        print(f"pass {where}: {found} ns")


def periods(path="constraints/periods.tcl"):
    values = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1].endswith("_period_ps"):
                values[words[1]] = float(words[2]) / 1000
    for name in ("func_period_ps", "shift_period_ps"):
        if name not in values:
            sys.exit(f"FAIL {path}: no {name}")
    return values["func_period_ps"], values["shift_period_ps"]


func_ns, shift_ns = periods()
designs = sorted(glob.glob("designs/*.json"))
limits = sorted(glob.glob("signoff/*.limits.toml"))
if not designs or not limits:
    sys.exit("FAIL: no design descriptions or limits files")
for path in designs:
    clocks = json.load(open(path)).get("clocks", [])
    if not clocks:
        check(f"{path} clocks", None, func_ns)
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            check(f"{path} {clock.get('port')} {key}", clock.get(key), func_ns)
for path in limits:
    entries = tomllib.load(open(path, "rb")).get("timing", {}).get("clock", [])
    for mode, wanted in (("func", func_ns), ("shift", shift_ns)):
        found = [entry.get("period_ns") for entry in entries if mode in entry.get("modes", [])]
        check(f"{path} {mode} period_ns", found[0] if len(found) == 1 else None, wanted)
print(f"check_periods: {'FAIL' if failures else 'PASS'}, {failures} mismatches")
sys.exit(1 if failures else 0)
