#!/usr/bin/env python3
"""Proves a mutant of the RTL equal to the original on one unit, with Yosys and ABC."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOXES = ["tb/unit/ICGx1_ASAP7_75t_R.sv", "tb/unit/models/fakeram7_2048x39.v",
         "tb/unit/models/fakeram7_256x32.v"]
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"
FLIP_FLOPS = {"$dff", "$adff"}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


class ProofError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{command[0]} ran past {timeout} s ({log})")
    if code != 0:
        raise ProofError(f"{command[0]} exited {code} ({log})")


def yosys(lines, name, folder, timeout):
    script = os.path.join(folder, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-s", script], os.path.join(folder, f"{name}.log"), timeout, folder)


def rtl_files():
    with open(os.path.join(ROOT, "designs", "mseg.json")) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def edit_copy(mutant, folder):
    """The edited file, written into folder; the edit must match exactly once."""
    path = os.path.join(ROOT, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    found = text.count(mutant["find"])
    if found != 1:
        raise ProofError(f"the edit matches {found} times in {mutant['file']}")
    target = os.path.join(folder, os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text.replace(mutant["find"], mutant["replace"]))
    return target


def in_cut(cell_name, instances):
    """True for a cell of the flat top that lies inside one of the instances."""
    return any(cell_name.startswith(instance + ".") or f"\\{instance}." in cell_name for instance in instances)


def elaborate(files, mutant, name, folder, timeout):
    """Flat JSON netlist of the unit, memories as flip-flops, clock gates and macros as boxes.
    A unit given by instances of the top is cut out of the flat top, with every signal
    that crosses the cut as a port."""
    unit = mutant.get("unit", "mseg")
    extra = [os.path.join(ROOT, path) for path in mutant.get("files", [])]
    netlist = os.path.join(folder, f"{name}.json")
    lines = [f"read_verilog -sv -lib {os.path.join(ROOT, box)}" for box in BOXES]
    lines += ["read_verilog -sv " + " ".join(files + extra),
              f"hierarchy -check -top {unit}",
              "proc", "opt_expr -mux_undef", "memory -nomap", "memory_map", "flatten", "opt_clean"]
    instances = mutant.get("cut")
    if not instances:
        yosys(lines + [f"rename {unit} {name}", f"write_json {netlist}"], f"{name}_elaborate", folder, timeout)
        return netlist

    flat = os.path.join(folder, f"{name}_flat.json")
    yosys(lines + [f"write_json {flat}"], f"{name}_elaborate", folder, timeout)
    with open(flat) as handle:
        top = json.load(handle)["modules"][unit]
    cut_out(top, instances, name, netlist)
    return netlist


def cut_out(top, instances, name, netlist):
    """The cells of the flat top that lie in the instances, as a module of their own whose
    ports are every bit that crosses the cut, each named after a top-level wire where one
    holds it."""
    kept = {cell_name: cell for cell_name, cell in top["cells"].items() if in_cut(cell_name, instances)}
    if not kept:
        raise ProofError(f"no cell of {instances} in the flat top")
    driven, used, used_outside = set(), set(), set()
    for cell_name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            bits = [bit for bit in bits if isinstance(bit, int)]
            if cell_name in kept:
                (driven if cell["port_directions"][pin] == "output" else used).update(bits)
            elif cell["port_directions"][pin] == "input":
                used_outside.update(bits)
    for port in top["ports"].values():
        if port["direction"] == "output":
            used_outside.update(bit for bit in port["bits"] if isinstance(bit, int))
    crossing = {bit: "input" for bit in used - driven}
    crossing.update({bit: "output" for bit in driven & used_outside})

    def rank(net_name):
        return ("." in net_name, net_name.startswith("$"), len(net_name), net_name)

    owner = {}
    for net_name in sorted(top["netnames"], key=rank):
        for index, bit in enumerate(top["netnames"][net_name]["bits"]):
            if bit in crossing and bit not in owner:
                owner[bit] = (net_name, index)
    missing = [bit for bit in crossing if bit not in owner]
    if missing:
        raise ProofError(f"{len(missing)} bits cross the cut without a name")
    ports = {}
    for bit, (net_name, index) in sorted(owner.items(), key=lambda item: item[1]):
        port = ports.setdefault(net_name, {"direction": crossing[bit], "bits": []})
        if port["direction"] != crossing[bit]:
            raise ProofError(f"{net_name} crosses the cut both ways")
        port["bits"].append(bit)
    inside = driven | used
    netnames = {net_name: net for net_name, net in top["netnames"].items()
                if all(bit in inside for bit in net["bits"] if isinstance(bit, int))}
    module = {"attributes": {}, "ports": ports, "cells": kept, "netnames": netnames}
    with open(netlist, "w") as handle:
        json.dump({"modules": {name: module}}, handle)


def gates_to_enables(netlist, name):
    """Moves every flip-flop behind a clock gate onto the gate's clock, with the gate's
    enable as a multiplexer in front of D. The cell's latch passes ENA | SE while the clock
    is low, so at a rising edge it holds the value of that cycle, which is what the
    multiplexer takes."""
    with open(netlist) as handle:
        design = json.load(handle)
    module = design["modules"][name]
    design["modules"] = {name: module}
    cells = module["cells"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
    added = []

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def add_gate(kind, inputs):
        output = new_bits(1)
        cell_name = f"$gate_enable${len(added)}"
        added.append(cell_name)
        cells[cell_name] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": f"{0:032b}", "B_SIGNED": f"{0:032b}", "A_WIDTH": f"{1:032b}",
                           "B_WIDTH": f"{1:032b}", "Y_WIDTH": f"{1:032b}"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": inputs[0], "B": inputs[1], "Y": output},
        }
        return output[0]

    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE_CELL:
            continue
        pins = cell["connections"]
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if len(pins.get(pin, [])) != 1:
                raise ProofError(f"clock gate {cell_name} has no single {pin} bit")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], add_gate("$or", [pins["ENA"], pins["SE"]]))
        del cells[cell_name]

    # A gate behind a gate takes both enables.
    def resolve(clock):
        parent, enable = gates[clock]
        if parent in gates:
            root, outer = resolve(parent)
            return root, add_gate("$and", [[enable], [outer]])
        return parent, enable

    for cell_name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            raise ProofError(f"latch {cell_name} is not handled")
        clock = pins.get("CLK", [None])[0]
        if clock not in gates:
            continue
        if cell["type"] not in FLIP_FLOPS:
            raise ProofError(f"{cell['type']} {cell_name} behind a clock gate is not handled")
        root, enable = resolve(clock)
        width = len(pins["D"])
        held = new_bits(width)
        cells[f"$gate_hold${cell_name}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": f"{width:032b}"},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": pins["Q"], "B": pins["D"], "S": [enable], "Y": held},
        }
        pins["D"] = held
        pins["CLK"] = [root]

    for cell_name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and any(bit in gates for bit in bits):
                raise ProofError(f"a gated clock still reaches {cell_name}.{pin}")
    for port_name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            raise ProofError(f"a gated clock leaves the unit at {port_name}")
    with open(netlist, "w") as handle:
        json.dump(design, handle)
    ports = {port_name: (port["direction"], len(port["bits"])) for port_name, port in module["ports"].items()}
    return len(gates), ports


def register_bits(module):
    """Flip-flop bits by the first public net name that holds their Q bit, as
    {(name, index): (cell, position, every public name of the bit)}."""
    names = {}
    for net_name, net in sorted(module["netnames"].items()):
        if net_name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((net_name, index))
    found = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLIP_FLOPS:
            continue
        for position, bit in enumerate(cell["connections"]["Q"]):
            if bit in names:
                found.setdefault(names[bit][0], (cell_name, position, [name for name, _ in names[bit]]))
    return found


def pair_copies(folder, unshared, probes):
    """One module with both copies, in which every register of the mutated copy that has a
    namesake in the original and matches no pattern of unshared reads the original's value.
    The next values of those registers leave as gold_next and gate_next. If these and the
    outputs stay equal in every reachable state, then from equal starts the registers of the
    two copies stay equal, so the outputs of the two whole copies do too."""
    copies = {}
    for name in ("gold", "gate"):
        with open(os.path.join(folder, f"{name}.json")) as handle:
            copies[name] = json.load(handle)["modules"][name]
    gold, gate = copies["gold"], copies["gate"]

    def bits_of(module):
        found = [bit for net in module["netnames"].values() for bit in net["bits"]]
        found += [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
        return [bit for bit in found if isinstance(bit, int)]

    offset = max(bits_of(gold)) + 1
    size = max(bits_of(gate)) + 1
    fresh = offset + size

    def shift(bits):
        return [bit + offset if isinstance(bit, int) else bit for bit in bits]

    replace = {}
    for port_name, port in gate["ports"].items():
        if port["direction"] == "input":
            for bit, gold_bit in zip(shift(port["bits"]), gold["ports"][port_name]["bits"]):
                replace[bit] = gold_bit

    gold_registers = register_bits(gold)
    gate_registers = register_bits(gate)
    next_gold, next_gate, next_names = [], [], []
    cells = {}
    for cell_name, cell in gate["cells"].items():
        cell = json.loads(json.dumps(cell))
        cell["connections"] = {pin: shift(bits) for pin, bits in cell["connections"].items()}
        cells["gate." + cell_name] = cell
    shared = 0
    for key, (cell_name, position, aliases) in gate_registers.items():
        if key not in gold_registers:
            continue
        # Patterns take * alone as a wildcard, so a bracket is a bracket.
        if any(fnmatch.fnmatchcase(alias, pattern.replace("[", "[[]")) for alias in aliases for pattern in unshared):
            continue
        gold_cell, gold_position, _ = gold_registers[key]
        # Only a plain flip-flop's next value is all of its D input.
        if gate["cells"][cell_name]["type"] != "$dff" or gold["cells"][gold_cell]["type"] != "$dff":
            raise ProofError(f"register {key[0]} has an asynchronous control, which pairing does not handle")
        gold_pins = gold["cells"][gold_cell]["connections"]
        pins = cells["gate." + cell_name]["connections"]
        replace[pins["Q"][position]] = gold_pins["Q"][gold_position]
        pins["Q"][position] = fresh
        fresh += 1
        next_gold.append(gold_pins["D"][gold_position])
        next_gate.append(pins["D"][position])
        next_names.append(f"{key[0]}[{key[1]}]")
        shared += 1

    def substitute(bits):
        return [replace.get(bit, bit) for bit in bits]

    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = substitute(bits)
    next_gate = substitute(next_gate)

    ports = {}
    for port_name, port in gold["ports"].items():
        if port["direction"] == "input":
            ports[port_name] = port
        else:
            ports["gold_" + port_name] = port
    for port_name, port in gate["ports"].items():
        if port["direction"] == "output":
            ports["gate_" + port_name] = {"direction": "output", "bits": substitute(shift(port["bits"]))}
    ports["gold_next"] = {"direction": "output", "bits": next_gold or ["0"]}
    ports["gate_next"] = {"direction": "output", "bits": next_gate or ["0"]}
    netnames = {"gold." + net_name: net for net_name, net in gold["netnames"].items()}
    for net_name, net in gate["netnames"].items():
        netnames["gate." + net_name] = dict(net, bits=substitute(shift(net["bits"])))
    cells.update({"gold." + cell_name: cell for cell_name, cell in gold["cells"].items()})
    for local, net_name in probes.items():
        if net_name not in netnames:
            raise ProofError(f"no net {net_name} to probe")
        ports["probe_" + local] = {"direction": "output", "bits": netnames[net_name]["bits"]}
    module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
    with open(os.path.join(folder, "pair.json"), "w") as handle:
        json.dump({"modules": {"pair": module}}, handle)
    with open(os.path.join(folder, "shared.txt"), "w") as handle:
        handle.write("\n".join(next_names) + "\n")
    return shared, len(gate_registers) - shared


def probe_widths(folder, mutant):
    with open(os.path.join(folder, "pair.json")) as handle:
        ports = json.load(handle)["modules"]["pair"]["ports"]
    return {local: len(ports["probe_" + local]["bits"]) for local in mutant.get("probes", {})}


def identifier(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def write_harness(mutant, ports, shared, probe_widths, path):
    """The paired copies on shared inputs. The reset is held for the first cycles and is
    free after them, constants are tied, and an input with a constraint is driven by its
    expression of the free inputs. An output with a qualifier is compared only while the
    original's named output is high."""
    clock = mutant.get("clock", "clk")
    reset = mutant["reset"]
    first_cycles = mutant.get("reset_cycles", 16)
    constants = mutant.get("constants", {})
    constraints = mutant.get("inputs", {})
    qualifiers = mutant.get("qualify", {})
    for name in list(constants) + list(constraints) + list(qualifiers) + list(qualifiers.values()) + [clock, reset["port"]]:
        if name not in ports:
            raise ProofError(f"the unit has no port {name}")

    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    widths = {name: width for name, (_, width) in ports.items()}
    widths["next"] = max(shared, 1)
    compared = outputs + ["next"]
    free = [name for name in inputs if name not in constants]
    lines = ["module mutant_proof ("]
    lines += [f"    input wire [{widths[name] - 1}:0] {identifier(name)}," for name in free]
    lines += ["    output wire mismatch", ");", ""]
    lines += ["    reg [7:0] age = 8'd0;", "    wire started;", "",
              "    always @(posedge " + identifier(clock) + ")",
              f"        if (age != 8'd{first_cycles})", "            age <= age + 8'd1;", "",
              f"    assign started = age == 8'd{first_cycles};", ""]
    for name in compared:
        for side in ("gold", "gate"):
            lines.append(f"    wire [{widths[name] - 1}:0] {identifier(side + '_' + name)};")
    probes = mutant.get("probes", {})
    for local in probes:
        lines.append(f"    wire [{probe_widths[local] - 1}:0] {identifier(local)};")
    connections = []
    for name in inputs:
        if name in constants:
            value = f"{widths[name]}'d{constants[name]}"
        elif name == reset["port"]:
            value = f"{identifier(name)} | !started" if reset["active"] else f"{identifier(name)} & started"
        elif name in constraints:
            value = constraints[name]
        else:
            value = identifier(name)
        connections.append(f"        .{identifier(name)}({value})")
    for name in compared:
        for side in ("gold", "gate"):
            connections.append(f"        .{identifier(side + '_' + name)}({identifier(side + '_' + name)})")
    connections += [f"        .{identifier('probe_' + local)}({identifier(local)})" for local in probes]
    lines += ["", "    pair u_pair (", ",\n".join(connections), "    );"]
    terms = []
    for name in compared:
        difference = f"({identifier('gold_' + name)} != {identifier('gate_' + name)})"
        if name in qualifiers:
            difference = f"({identifier('gold_' + qualifiers[name])} & {difference})"
        terms.append(difference)
    # Invariants of the original that the proof may take as known are proved with it.
    terms += [f"!({helper})" for helper in mutant.get("helpers", [])]
    lines += ["", "    assign mismatch = " + "\n        | ".join(terms) + ";", "",
              "`ifdef FORMAL", "    always @* assert (!mismatch);", "`endif", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return sum(widths[name] for name in free)


def miter(folder, input_bits, timeout):
    """AIGER of the harness with both copies inside, every register starting at zero."""
    yosys(["read_json pair.json", "read_verilog -sv harness.v",
           "hierarchy -check -top mutant_proof", "proc", "flatten", "opt_clean", "check -assert",
           "delete t:$scopeinfo", "setundef -zero -init", "async2sync", "techmap", "setundef -zero", "opt_clean",
           "dffunmap", "aigmap", "opt_clean", "stat", "write_aiger -zinit -map miter.map miter.aig"],
          "miter", folder, timeout)
    # An input beyond the harness's own would be a register without a start value.
    with open(os.path.join(folder, "miter.map")) as handle:
        kinds = [line.split()[0] for line in handle if line.strip()]
    if kinds.count("output") != 1:
        raise ProofError(f"the harness has {kinds.count('output')} outputs, not the one mismatch flag")
    if kinds.count("input") != input_bits:
        raise ProofError(f"the miter has {kinds.count('input')} inputs for the harness's {input_bits}")


def prove(folder, engine, timeout):
    """ABC on the miter. pdr passes on its proved line. ind (the inductive step of k-induction)
    passes on its equal line only after bmc3 has cleared as many frames from the start."""
    log = os.path.join(folder, "abc.log")
    run(["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {engine}"], log, timeout, folder)
    text = open(log).read()
    counterexample = re.search(r"[Oo]utput \d+ .*asserted in frame (\d+)", text)
    if counterexample:
        cycle = int(counterexample.group(1))
        raise ProofError(f"differs in cycle {cycle}: {differences(folder, engine, cycle, timeout)} ({log})")
    induction = re.search(r"\bind -F (\d+)", engine)
    if induction:
        cleared = re.search(r"^No output asserted in (\d+) frames", text, re.M)
        if (cleared and int(cleared.group(1)) >= int(induction.group(1))
                and re.search(r"^Networks are equivalent\.", text, re.M)):
            return
    elif re.search(r"^Property proved\.", text, re.M):
        return
    last = [line.strip() for line in text.splitlines() if line.strip()][-1:]
    raise ProofError("undecided: " + (last[0] if last else "no output") + f" ({log})")


def read_vcd(path):
    """Values of every signal of the harness's own scope, by name, as {time: value}."""
    codes, values, time_now, scope = {}, {}, 0, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                time_now = int(words[0][1:])
            elif words[0].startswith("b") and len(words) == 2:
                values.setdefault(words[1], {})[time_now] = words[0][1:]
            elif words[0][0] in "01xz" and not words[0].startswith("$"):
                values.setdefault(words[0][1:], {})[time_now] = words[0][0]
    return {name: values.get(code, {}) for code, names in codes.items() for name in names}


def differences(folder, engine, cycle, timeout):
    """Names of the compared signals that differ in the counterexample's last cycle, from a
    replay of ABC's trace in Yosys."""
    try:
        run(["yosys-abc", "-c", f"read_aiger miter.aig; {engine}; write_cex -a trace.aiw"],
            os.path.join(folder, "trace.log"), timeout, folder)
        with open(os.path.join(folder, "miter.ys")) as handle:
            script = handle.read().replace("write_aiger -zinit -map miter.map miter.aig",
                                           f"sim -clock clk -r trace.aiw -map miter.map -n {cycle + 1} -vcd trace.vcd")
        with open(os.path.join(folder, "replay.ys"), "w") as handle:
            handle.write(script)
        run(["yosys", "-s", "replay.ys"], os.path.join(folder, "replay.log"), timeout, folder)
        signals = read_vcd(os.path.join(folder, "trace.vcd"))
        with open(os.path.join(folder, "shared.txt")) as handle:
            shared = handle.read().split()
    except (ProofError, OSError) as error:
        return f"no replay ({error})"

    def last(values):
        times = [time for time in values if time <= max(values)]
        return values[max(times)] if times else ""

    found = []
    for name in sorted(signals):
        if not name.startswith("gold_") or "gate_" + name[5:] not in signals:
            continue
        gold, gate = last(signals[name]), last(signals["gate_" + name[5:]])
        if gold == gate:
            continue
        if name == "gold_next":
            found += [shared[index] for index, (a, b) in enumerate(zip(reversed(gold), reversed(gate))) if a != b]
        else:
            found.append(name[5:])
    return ", ".join(found[:8]) or "no compared signal differs in the replay"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("numbers", nargs="*", type=int, help="mutants to prove (default: those of the default set)")
    parser.add_argument("--table", default="tb/mutants/survivors.toml")
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.table), "rb") as handle:
        table = tomllib.load(handle)
    mutants = table["mutant"]
    if arguments.numbers:
        missing = set(arguments.numbers) - {mutant["number"] for mutant in mutants}
        if missing:
            sys.exit(f"mutant_proof: no mutant {sorted(missing)} in {arguments.table}")
        mutants = [mutant for mutant in mutants if mutant["number"] in arguments.numbers]
    else:
        mutants = [mutant for mutant in mutants if mutant.get("default", True)]

    files = rtl_files()
    passed = failed = 0
    for mutant in mutants:
        number = mutant["number"]
        folder = os.path.abspath(os.path.join(ROOT, arguments.out, str(number)))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "edited"))
        start = time.time()
        try:
            edited = edit_copy(mutant, os.path.join(folder, "edited"))
            mutated = [edited if os.path.basename(path) == os.path.basename(edited) else path for path in files]
            shapes = {}
            for name, sources in (("gold", files), ("gate", mutated)):
                netlist = elaborate(sources, mutant, name, folder, arguments.timeout)
                shapes[name] = gates_to_enables(netlist, name)
            if shapes["gold"] != shapes["gate"]:
                raise ProofError("the two copies differ in clock gates or ports")
            ports = shapes["gold"][1]
            shared, unshared = pair_copies(folder, mutant.get("unshared", []), mutant.get("probes", {}))
            input_bits = write_harness(mutant, ports, shared, probe_widths(folder, mutant),
                                       os.path.join(folder, "harness.v"))
            miter(folder, input_bits, arguments.timeout)
            prove(folder, mutant.get("engine", table["engine"]), arguments.timeout)
            result, detail = "pass", f"proved ({shared} register bits shared, {unshared} in two copies)"
        except ProofError as error:
            result, detail = "FAIL", str(error)
        seconds = time.time() - start
        if result == "pass":
            passed += 1
        else:
            failed += 1
        unit = ",".join(mutant["cut"]) if "cut" in mutant else mutant["unit"]
        print(f"{result:4} mutant {number:<4} {unit:<26} {seconds:7.1f} s  {detail}", flush=True)
    print(f"mutant-proofs: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
