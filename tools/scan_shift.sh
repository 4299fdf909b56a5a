#!/bin/sh
# Scan shift of a routed level's netlist through every chain, with the delays
# of the slow and the fast corner. Exits 1 if a chain loses or turns a bit.
# usage: SIM_RUN="SIMULATOR COMMAND" tools/scan_shift.sh BUILD_DIR WORK_DIR
set -eu

build=$1
work=$2
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit's behavioural models name the RVT cells alone. The flavours share
# their functions, so the netlist and the delays are mapped onto RVT names.
to_rvt='s/_ASAP7_75t_(L|SL)([^A-Za-z0-9_]|$)/_ASAP7_75t_R\2/g'
sed -E "$to_rvt" "$build/6_final.v" > "$work/netlist.v"

lengths=$(awk '$1 == "chain" { printf " +length%s=%s", $2, $6 }' "$build/reports/scan_chains.txt")
test -n "$lengths" || { echo "scan_shift: no chains in $build/reports/scan_chains.txt"; exit 1; }

status=0
for corner in SS FF; do
    # Setup at the slow corner takes the late delays, hold at the fast one the early.
    case $corner in SS) delays=max ;; FF) delays=min ;; esac
    sed -E "$to_rvt" "$build/6_final_shift_$corner.sdf" > "$work/shift_$corner.sdf"
    $SIM_RUN "$models"/asap7sc7p5t_*_RVT_TT_*.v "$work/netlist.v" scripts/scan_shift.sv \
        -sdf_mtm $delays +sdf="$work/shift_$corner.sdf" $lengths +seed=1 > "$work/$corner.log" 2>&1 || status=1
    grep -E '^scan_shift' "$work/$corner.log" | sed "s/^/$corner /"
    grep -q '^scan_shift: PASS' "$work/$corner.log" || status=1
done
exit $status
