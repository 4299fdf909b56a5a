#!/usr/bin/env python3
"""Runs one testbench run on copies of the patched sequencer that each leave one count bit
out of its header flag. Every copy must fail, and the sequencer as patched must pass."""

import argparse
import os
import re
import shlex
import subprocess
import sys

FLAGS = (("detected_flag", "detected_count"), ("packet_error_flag", "packet_errors"))
BITS = 16


def bench_result(log):
    """pass, fail, or none when the run ended without the bench's verdict."""
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if "BENCH FAIL" in lines:
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="patched RTL files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--run", required=True, help="simulator command line, before its files")
    parser.add_argument("--out", required=True)
    parser.add_argument("plusargs", nargs="+")
    args = parser.parse_args()

    sequencer = [path for path in args.rtl if os.path.basename(path) == "mseg_sequencer.v"]
    if len(sequencer) != 1:
        sys.exit("flag_bits: the RTL names no single mseg_sequencer.v")
    source = open(sequencer[0]).read()
    others = [path for path in args.rtl if path != sequencer[0]]

    # The unchanged sequencer first, then each bit of each count left out
    copies = [("patched", source)]
    for flag, count in FLAGS:
        pattern = re.compile(rf"assign {flag} = {count} != 16'd0;")
        if len(pattern.findall(source)) != 1:
            sys.exit(f"flag_bits: no single assignment of {flag} from {count} in {sequencer[0]}")
        for bit in range(BITS):
            mask = ((1 << BITS) - 1) & ~(1 << bit)
            changed = pattern.sub(f"assign {flag} = ({count} & 16'h{mask:04x}) != 16'd0;", source)
            copies.append((f"{count}[{bit}]", changed))

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    print(f"{'bit left out':<20} result")
    for index, (name, text) in enumerate(copies):
        folder = os.path.join(args.out, f"copy_{index:02d}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "mseg_sequencer.v")
        with open(path, "w") as handle:
            handle.write(text)
        command = shlex.split(args.run) + args.models + others + [path, args.bench] + args.plusargs
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "run.log"), "w") as handle:
            handle.write(result.stdout)
        outcome = bench_result(result.stdout)
        if outcome == "pass" and result.returncode != 0:
            outcome = "none"
        wanted = "pass" if index == 0 else "fail"
        note = ""
        if outcome != wanted:
            failures += 1
            note = "  WRONG"
        print(f"{name:<20} {outcome}{note}")

    print(f"flag_bits: {len(copies) - 1} copies, {failures} wrong")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
