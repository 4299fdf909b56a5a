#!/bin/sh
# Tile latency on its RTL and on its routed netlist with the delays of the slow
# and the fast corner. Exits 1 if any run fails.
# usage: SIM_RUN=... SIM_MAX_DELAYS=... SIM_MIN_DELAYS=... check_latency.sh BUILD_DIR WORK_DIR
set -eu

build=$1
work=$2
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$build/6_final.v" "$build/6_final_shift_SS.sdf" "$build/6_final_shift_FF.sdf"; do
    test -f "$file" || { echo "check_latency: no $file"; exit 1; }
done

# The kit's behavioural models name the RVT cells alone. The flavours share
# their functions, so the netlist and the delays are mapped onto RVT names.
to_rvt='s/_ASAP7_75t_(L|SL)([^A-Za-z0-9_]|$)/_ASAP7_75t_R\2/g'
sed -E "$to_rvt" "$build/6_final.v" > "$work/netlist.v"

status=0
run() {
    name=$1
    shift
    $SIM_RUN "$models"/asap7sc7p5t_*_RVT_TT_*.v "$@" scripts/check_latency.sv +seed=1 > "$work/$name.log" 2>&1 || status=1
    grep -E '^check_latency|check_latency: FAIL' "$work/$name.log" | sed "s/^/$name /"
    grep -q '^check_latency: PASS' "$work/$name.log" && return
    status=1
    grep -q 'check_latency: FAIL' "$work/$name.log" || tail -3 "$work/$name.log" | sed "s/^/$name /"
}

run rtl rtl/mseg_tile.v rtl/mseg_clock_gate.v

# The flow writes its delays from the shift mode's session. Cell and wire
# delays do not depend on the mode, and the mode only holds scan_en.
for corner in SS FF; do
    case $corner in SS) delays=$SIM_MAX_DELAYS ;; FF) delays=$SIM_MIN_DELAYS ;; esac
    sed -E "$to_rvt" "$build/6_final_shift_$corner.sdf" > "$work/$corner.sdf"
    run netlist_$corner "$work/netlist.v" $delays +sdf="$work/$corner.sdf"
done
exit $status
