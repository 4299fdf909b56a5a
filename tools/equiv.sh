#!/usr/bin/env bash
# Proves a placed level's netlist equal to its RTL with gatesyn's reference and eqcheck.
#
#   tools/equiv.sh --level mseg_tile --stage 3_3_scan_stitch --out build/ci/tile_equiv \
#       --scan-enable west_scan_en --scan-output east_scan_out rtl/mseg_tile.v rtl/mseg_clock_gate.v
#
# --netlist FILE checks that netlist in place of the stage's. Exits 0 only when eqcheck proves
# the two equal.
set -euo pipefail

level= stage= out= netlist= scan_enable= scan_outputs=()
threads=${THREADS:-4}
wall=900
while [[ $# -gt 0 && $1 == --* ]]; do
    case $1 in
        --level) level=$2 ;;
        --stage) stage=$2 ;;
        --out) out=$2 ;;
        --netlist) netlist=$(realpath "$2") ;;
        --scan-enable) scan_enable=$2 ;;
        --scan-output) scan_outputs+=("$2") ;;
        --threads) threads=$2 ;;
        --wall) wall=$2 ;;
        *) echo "equiv: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
rtl=("$@")
if [[ -z $level || -z $out || ${#rtl[@]} -eq 0 || ( -z $stage && -z $netlist ) ]]; then
    echo "equiv: needs --level, --out, --stage or --netlist, and the RTL files" >&2
    exit 2
fi

cd "$(dirname "$0")/.."

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved output folder with every input in in/.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work"/*.log "$work"/*.json "$work/job.yaml"
mkdir "$work/in"

# Placed netlist and libraries
if [[ -n $netlist ]]; then
    cp "$netlist" "$work/placed.v"
    LEVEL=$level EQUIV_LIBERTY=$work/liberty.txt \
        laypnr -exit -no_init -no_splash -threads "$threads" tools/equiv.tcl > "$work/netlist.log" 2>&1
else
    LEVEL=$level STAGE=$stage EQUIV_LIBERTY=$work/liberty.txt EQUIV_NETLIST=$work/placed.v \
        laypnr -exit -no_init -no_splash -threads "$threads" tools/equiv.tcl > "$work/netlist.log" 2>&1
fi
mapfile -t liberty < "$work/liberty.txt"

# Scan outputs are stitched in the layout and tied off in the RTL, so both
# sides lose them. A copy of the netlist keeps them as inner wires.
python3 - "$work/placed.v" "$work/in/netlist.v" "$level" "${scan_outputs[@]}" <<'EOF'
import re
import sys

source, target, top, *removed = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in removed]
if len(ports) - len(kept) != len(removed):
    sys.exit(f"equiv: the netlist lacks a port among {removed}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in removed:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"equiv: no single output declaration of {port}")

open(target, "w").write(text)
EOF

# Reference from the RTL
options=()
for file in "${liberty[@]}"; do options+=(--lib "$file"); done
for port in "${scan_outputs[@]}"; do options+=(--remove-port "$port"); done
gatesyn ref --top "$level" "${options[@]}" --threads "$threads" \
    --findings "$work/findings.txt" -o "$work/in/reference.v" "${rtl[@]}" > "$work/reference.log" 2>&1
if grep -q '^stop' "$work/findings.txt"; then
    grep '^stop' "$work/findings.txt" >&2
    exit 1
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk]"
    if [[ -n $scan_enable ]]; then echo "constants: {$scan_enable: 0}"; fi
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
} > "$work/job.yaml"

# An undecided proof (exit 2) fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | sed 's/^.*\] //' || echo "equiv: no verdict in $work/run.log"
exit $status
