#!/usr/bin/env python3
"""Power of a routed level by group, unit, clock gate and hold buffer.

Reads the level's routed netlist, the sign-off's per-instance power and
activity and its report, and prints the record's tables in RST.
usage: power_record.py tile|top NETLIST SIGNOFF_RUN [BENCH_LOG]
"""
import collections
import json
import re
import sys

level, netlist, run = sys.argv[1:4]
bench_log = sys.argv[4] if len(sys.argv) > 4 else None

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def die(text):
    sys.exit(f"power_record: {text}")


# netlist
with open(netlist) as handle:
    text = handle.read()
if "endmodule" not in text:
    die(f"{netlist} has no endmodule")
cell_of = {}
pins_of = {}
sinks = collections.defaultdict(list)
driver = {}
ports_in = set()
for statement in text.split(";"):
    statement = statement.strip()
    head = statement.split(None, 1)[0] if statement else ""
    if head == "input":
        for name in statement.split(None, 1)[1].split(","):
            ports_in.add(name.split()[-1].lstrip("\\"))
        continue
    if head in ("", "module", "output", "wire", "endmodule", "assign") or "(." not in statement.replace(" ", ""):
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not match:
        die(f"unparsed statement: {statement[:80]}")
    cell, inst = match.group(1), match.group(2).lstrip("\\")
    cell_of[inst] = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3), re.S):
        names = [n.strip().lstrip("\\") for n in nets.strip("{}").split(",") if n.strip()]
        pins[pin] = names
        for net in names:
            if pin in OUTPUTS or (cell_of[inst] == "mseg_tile" and pin.startswith("east_")):
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    pins_of[inst] = pins
for name in list(sinks):
    if re.sub(r"\[\d+\]$", "", name) in ports_in:
        driver.setdefault(name, ("(port)", name))


def net(inst, pin):
    names = pins_of[inst].get(pin, [])
    return names[0] if names else None


# sign-off figures, power and activity
with open(f"{run}/report.json") as handle:
    figures = json.load(handle)["figures"]
power = {}
with open(f"{run}/power/instances.tsv") as handle:
    header = handle.readline().split("\t")
    if header[:3] != ["instance", "cell", "internal_w"]:
        die("instances.tsv header changed")
    for line in handle:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        power[name] = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3]
missing = [i for i in cell_of if i not in power]
if missing:
    die(f"{len(missing)} netlist instances have no power, first {missing[0]}")
activity = {}
with open(f"{run}/activity/activity.tcl") as handle:
    for line in handle:
        if line.startswith("foreach"):
            break
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            die(f"unparsed activity line: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
clock_rate = activity["clk"][0] / 2


def total(names):
    return sum(sum(power[n]) for n in names)


# clock network from the clock port through buffers and clock gates
clock_cells = set()
gate_of = {}
register_gate = {}
macro_clocks = {}
other_clock_sinks = []
queue = [("clk", None)]
seen = set()
while queue:
    clock_net, gate = queue.pop()
    if clock_net in seen:
        continue
    seen.add(clock_net)
    for inst, pin in sinks[clock_net]:
        cell = cell_of[inst]
        if BUFFER.match(cell) and pin == "A":
            clock_cells.add(inst)
            gate_of[inst] = gate
            queue.append((net(inst, "Y"), gate))
        elif cell.startswith("ICG") and pin == "CLK":
            clock_cells.add(inst)
            gate_of[inst] = gate
            queue.append((net(inst, "GCLK"), inst))
        elif REGISTER.match(cell) and pin == "CLK":
            register_gate[inst] = gate
        elif cell in ("mseg_tile",) or cell.startswith("fakeram"):
            macro_clocks[inst] = gate
        else:
            other_clock_sinks.append((inst, pin))
registers = [i for i, c in cell_of.items() if REGISTER.match(c)]
unclocked = [r for r in registers if r not in register_gate]
if unclocked:
    die(f"{len(unclocked)} registers not reached from clk, first {unclocked[0]}")

macros = [i for i, c in cell_of.items() if c == "mseg_tile" or c.startswith("fakeram")]
physical = [i for i in cell_of if re.match(r"(FILLER|TAP|DECAP|PHY)", i) or cell_of[i].startswith(("DECAP", "TAP", "FILLER"))]
hold = [i for i in cell_of if i.startswith("hold") and i not in clock_cells]
combinational = [i for i in cell_of if i not in clock_cells and i not in macros and i not in registers
                 and i not in physical]
group = {"clock network": sorted(clock_cells), "registers": registers,
         "combinational (incl. data buffers)": combinational, "macros (Liberty)": macros}


def row(cells):
    return [len(cells)] + [sum(power[n][k] for n in cells) for k in range(3)] + [total(cells)]


def table(title, columns, rows, widths=None):
    text = [f"{c}" for c in columns]
    body = [[f"{v:.4f}" if isinstance(v, float) else str(v) for v in r] for r in rows]
    widths = [max(len(x[k]) for x in [text] + body) for k in range(len(columns))]
    rule = "  ".join("=" * w for w in widths)
    print(f".. {title}\n")
    print(rule)
    print("  ".join(t.ljust(w) for t, w in zip(text, widths)).rstrip())
    print(rule)
    for r in body:
        print("  ".join(t.ljust(w) for t, w in zip(r, widths)).rstrip())
    print(rule + "\n")


short = lambda path: "/".join(path.rstrip("/").split("/")[-2:])
print(f"Generated by scripts/power_record.py from {short(netlist)} and {short(run)}"
      + (f" with {short(bench_log)}" if bench_log else "") + ".\n")

# 1. groups and kinds
columns = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
rows = [[name] + row(cells) for name, cells in group.items()]
sums = [sum(r[k] for r in rows) for k in range(1, 6)]
rows.append(["sum of instances"] + sums)
fixed = figures["power_mw"] - sums[4]
if abs(fixed) > 1e-6:
    rows.append(["fixed macro power (tiles' own runs, macro_mw)", "", "", "", "", fixed])
table("groups", columns, rows)
compare = [("clock_power_mw", group["clock network"]), ("sequential_power_mw", registers),
           ("combinational_power_mw", combinational)]
print("sign-off figure            report.json   these tables")
for key, cells in compare:
    print(f"{key:<26} {figures[key]:11.4f} {total(cells):11.4f}")
print(f"{'macro_power_mw':<26} {figures['macro_power_mw']:11.4f} {total(macros) + fixed:11.4f}")
for kind, k in (("internal", 0), ("switching", 1), ("leakage", 2)):
    print(f"{kind + '_power_mw':<26} {figures[kind + '_power_mw']:11.4f} {sums[k + 1]:11.4f}")
print(f"{'power_mw':<26} {figures['power_mw']:11.4f} {sums[4] + fixed:11.4f}\n")
for key, cells in compare:
    if abs(figures[key] - total(cells)) > 0.0005:
        die(f"groups do not add up to the sign-off's {key}")
if abs(figures["macro_power_mw"] - total(macros) - fixed) > 0.0005:
    die("groups do not add up to the sign-off's macro_power_mw")
if other_clock_sinks:
    print(f"clock pins of other cells: {len(other_clock_sinks)}, first {other_clock_sinks[0]}\n")

clock_kinds = collections.defaultdict(list)
for inst in clock_cells:
    kind = "clock gates" if cell_of[inst].startswith("ICG") else "gated-clock buffers" if gate_of[inst] \
        else "tree buffers (clkbuf*)" if inst.startswith("clkbuf") else "other clock buffers"
    clock_kinds[kind].append(inst)
rows = []
for kind, cells in sorted(clock_kinds.items()):
    sizes = collections.Counter(cell_of[c] for c in cells)
    rows.append([kind] + row(cells) + [", ".join(f"{n} {c}" for c, n in sorted(sizes.items()))])
table("clock network", ["part", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "cells by size"], rows)


# 2. units, with unnamed cells given the unit of their fan-out
def unit_of_name(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


unit = {}
for inst in cell_of:
    if inst in clock_cells or inst in macros or inst in physical:
        continue
    if inst in hold:
        unit[inst] = "hold buffers"
    else:
        unit[inst] = unit_of_name(inst) or (("glue" if not re.match(r"_\d+_$|rebuffer|load_slew|split|wire|max_", inst) else None)
                                            if level == "top" else None)
if level == "top":
    open_cells = [i for i, u in unit.items() if u is None]
    for rounds in range(60):
        changed = 0
        for inst in open_cells:
            if unit[inst] is not None:
                continue
            votes = collections.Counter()
            for pin, nets in pins_of[inst].items():
                if pin not in OUTPUTS:
                    continue
                for name in nets:
                    for sink, _ in sinks[name]:
                        if unit.get(sink) not in (None, "hold buffers"):
                            votes[unit[sink]] += 1
            if not votes and rounds > 30:
                for pin, nets in pins_of[inst].items():
                    for name in nets:
                        source = driver.get(name, (None,))[0]
                        if pin not in OUTPUTS and unit.get(source) not in (None, "hold buffers"):
                            votes[unit[source]] += 1
            if votes:
                unit[inst] = votes.most_common(1)[0][0]
                changed += 1
        if not changed and rounds > 31:
            break
    for inst in open_cells:
        if unit[inst] is None:
            unit[inst] = "glue"
    rows = []
    by_unit = collections.defaultdict(list)
    for inst, name in unit.items():
        by_unit[name].append(inst)
    for name, cells in sorted(by_unit.items(), key=lambda item: -total(item[1])):
        regs = [c for c in cells if c in registers]
        comb = [c for c in cells if c not in registers]
        named = [c for c in comb if unit_of_name(c)]
        rows.append([name, len(regs), total(regs), len(comb), len(comb) - len(named), total(comb), total(cells)])
    rows.append(["clock network", 0, 0.0, len(clock_cells), 0, total(clock_cells), total(clock_cells)])
    rows.append(["sum", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows),
                 sum(r[4] for r in rows), sum(r[5] for r in rows), sum(r[6] for r in rows)])
    table("units", ["unit", "registers", "register mW", "other cells", "of them attributed", "other mW", "total mW"], rows)

# 3. clock gates and ungated registers
behind = collections.defaultdict(list)
for reg, gate in register_gate.items():
    behind[gate].append(reg)
rows = []
for gate in sorted(i for i in clock_cells if cell_of[i].startswith("ICG")):
    toggles, duty = activity.get(f"{gate}.ENA", (None, None))
    if duty is None:
        die(f"no activity for {gate}.ENA")
    regs = behind[gate]
    nested = [g for g in clock_cells if gate_of[g] == gate and cell_of[g].startswith("ICG")]
    buffers = [g for g in clock_cells if gate_of[g] == gate and not cell_of[g].startswith("ICG")]
    rows.append([gate, len(regs), f"{duty:.4f}", total(regs), total([gate] + buffers), len(buffers)])
    if nested:
        die(f"clock gate {gate} feeds another gate")
if level == "top":
    merged = collections.defaultdict(lambda: [0, 0, [], 0.0, 0.0, 0])
    for gate, count, duty, regs_mw, gate_mw, buffers in rows:
        key = re.sub(r"\[\d+\]", "[*]", gate)
        entry = merged[key]
        entry[0] += 1
        entry[1] += count
        entry[2].append(float(duty))
        entry[3] += regs_mw
        entry[4] += gate_mw
        entry[5] += buffers
    rows = [[k, v[0], v[1], f"{min(v[2]):.4f} to {max(v[2]):.4f}" if len(v[2]) > 1 else f"{v[2][0]:.4f}", v[3], v[5], v[4]]
            for k, v in sorted(merged.items())]
    table("clock gates", ["clock gate", "gates", "registers", "ENA duty", "registers mW", "buffers", "gates and buffers mW"], rows)
else:
    table("clock gates", ["clock gate", "registers", "ENA duty", "registers mW", "gate and buffers mW", "buffers"],
          [r[:4] + [r[4], r[5]] for r in rows])
print(f"registers behind a clock gate: {sum(len(v) for g, v in behind.items() if g)}, "
      f"not behind one: {len(behind[None])}\n")

rows = []
quiet_limit = 0.01
by = collections.defaultdict(list)
for reg in behind[None]:
    by[unit.get(reg) or "tile" if level == "tile" else unit.get(reg) or "glue"].append(reg)
if level == "tile":
    by = collections.defaultdict(list)
    for reg in behind[None]:
        by[re.sub(r"\[\d+\].*|\$.*", "", reg)].append(reg)
for name, regs in sorted(by.items(), key=lambda item: -total(item[1])):
    quiet = [r for r in regs if activity.get(f"{r}.QN", (clock_rate, 0))[0] < quiet_limit * clock_rate]
    enabled = [r for r in regs if "_DFFE_" in r]
    rows.append([name, len(regs), total(regs), len(enabled), len(quiet), total(quiet)])
rows.append(["sum", sum(r[1] for r in rows), sum(r[2] for r in rows), sum(r[3] for r in rows),
             sum(r[4] for r in rows), sum(r[5] for r in rows)])
table("ungated registers", ["registers of", "ungated", "mW", "with enable mux", "quiet (Q < 1 % of cycles)", "quiet mW"], rows)

named = collections.defaultdict(list)
for reg in behind[None]:
    named[re.sub(r"\[\d+\]|\$.*", "", reg)].append(reg)
rows = []
for name, regs in sorted(named.items(), key=lambda item: -total(item[1]))[:30]:
    toggles = sum(activity.get(f"{r}.QN", (0, 0))[0] for r in regs) / clock_rate / len(regs)
    rows.append([name, len(regs), total(regs), sum("_DFFE_" in r for r in regs), f"{toggles:.4f}"])
table("largest ungated registers", ["register", "bits", "mW", "with enable mux", "Q toggles per cycle"], rows)

# 4. hold buffers by place
hold_set = set(hold)


def chain_ends(inst):
    source = inst
    while True:
        name = net(source, "A")
        up = driver.get(name, (None,))[0]
        if up in hold_set:
            source = up
            continue
        break
    return name, up


def sink_pins(inst, depth=0):
    found = []
    for s, pin in sinks[net(inst, "Y")]:
        if s in hold_set and depth < 100:
            found += sink_pins(s, depth + 1)
        else:
            found.append((s, pin))
    return found


place = {}
starts = {}
for inst in hold:
    if "A" not in pins_of[inst]:
        die(f"hold cell {inst} has no A pin")
    source_net, source = chain_ends(inst)
    port = None
    back_net, back = source_net, source
    for step in range(100):
        if back == "(port)":
            port = back_net
            break
        if back is None or not (back in hold_set or (back.startswith("input") and BUFFER.match(cell_of[back]))):
            break
        back_net = net(back, "A")
        back = driver.get(back_net, (None,))[0]
    ends = sink_pins(inst)
    if level == "tile" and port and port.startswith("west_scan"):
        where = "scan links (west_scan_in)"
    elif level == "tile" and port and port.startswith("west_"):
        where = "west inputs (" + re.sub(r"\[.*", "", port) + ")"
    elif any(pin == "SI" for _, pin in ends):
        where = "scan links (SI pins)"
    elif any(cell_of.get(s, "").startswith("fakeram") for s, _ in ends) or \
            (source and cell_of.get(source, "").startswith("fakeram")):
        where = "SRAM pins"
    elif any(cell_of.get(s) == "mseg_tile" for s, _ in ends):
        where = "tile inputs"
    elif source and cell_of.get(source) == "mseg_tile":
        where = "tile outputs"
    elif port:
        where = "other input ports"
    else:
        where = "other"
    place[inst] = where
    starts[inst] = source_net
rows = []
for where in sorted(set(place.values())):
    cells = [i for i in hold if place[i] == where]
    sizes = collections.Counter(cell_of[c] for c in cells)
    rows.append([where, len({starts[c] for c in cells})] + row(cells) +
                [", ".join(f"{n} {c}" for c, n in sorted(sizes.items()))])
rows.append(["sum", len(set(starts.values()))] + row(hold) + [""])
table("hold buffers", ["place", "chains", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "cells"], rows)

# buffers off the clock by size
data_buffers = [i for i in combinational if BUFFER.match(cell_of[i]) and i not in hold_set]
rows = []
for size, cells in sorted(collections.Counter(cell_of[i] for i in data_buffers).items()):
    chosen = [i for i in data_buffers if cell_of[i] == size]
    rows.append([size] + row(chosen))
table("data buffers", ["cell", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)

# registers of named groups, for the decided removals
if level == "top":
    for prefix in ("u_triad_solver.", "u_sequencer."):
        regs = collections.defaultdict(list)
        for reg in registers:
            if reg.startswith(prefix):
                regs[re.sub(r"\[\d+\]|\$.*", "", reg)].append(reg)
        rows = [[name, len(r), total(r), sum(activity.get(f"{x}.QN", (0, 0))[0] for x in r) / clock_rate / len(r)]
                for name, r in sorted(regs.items(), key=lambda item: -total(item[1]))]
        table(f"registers of {prefix}", ["register", "bits", "mW", "Q toggles per cycle"], rows)

# 5. SRAM clock edges with no access
if level == "top" and bench_log:
    lines = [l.rstrip("\n").split("\t") for l in open(bench_log) if l.startswith("POWER")]
    if not lines or not any(l.strip() == "BENCH PASS" for l in open(bench_log)):
        die(f"{bench_log} has no passing run with access counts")
    cycles = {l[1]: int(l[2]) for l in lines if l[0] == "POWER phase"}
    access = {(l[1], l[2]): (int(l[3]), int(l[4])) for l in lines if l[0] == "POWER access"}
    names = [m for p, m in access if p == list(cycles)[0]]
    rows = []
    for phase, count in cycles.items():
        rows.append([phase, count] + [f"{access[(phase, m)][0] / count:.3f} / {access[(phase, m)][1] / count:.3f}"
                                      if count else "" for m in names])
    all_cycles = sum(cycles.values())
    rows.append(["whole run", all_cycles] + [
        f"{sum(access[(p, m)][0] for p in cycles) / all_cycles:.3f} / {sum(access[(p, m)][1] for p in cycles) / all_cycles:.3f}"
        for m in names])
    table("SRAM accesses", ["phase", "cycles"] + [f"{m} ce / we" for m in names], rows)
    rows = []
    energy = 1.345e-12
    for m in names:
        enabled = sum(access[(p, m)][0] for p in cycles)
        idle = 1 - enabled / all_cycles
        duty = activity[f"{m}.ce_in"][1]
        rows.append([m, f"{enabled / all_cycles:.4f}", f"{duty:.4f}", f"{idle:.4f}", sum(power[m]),
                     idle * 2 * energy * clock_rate * 1e3])
    rows.append(["sum", "", "", "", sum(r[4] for r in rows), sum(r[5] for r in rows)])
    table("SRAM clock gating", ["macro", "ce duty (simulation)", "ce duty (sign-off activity)", "clocked, no access",
                                "Liberty mW", "saved by gating mW"], rows)
