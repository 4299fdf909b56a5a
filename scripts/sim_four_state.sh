#!/bin/sh
# Four-state runs from an unknown start: the top level's RTL with three seeds,
# and the routed tile netlist with the delays of the slow and the fast corner.
# Exits 1 if any run fails.
# usage: SIM_TOP_RUN=... SIM_TILE_RUN=... SIM_MAX_DELAYS=... SIM_MIN_DELAYS=... \
#     sim_four_state.sh TILE_BUILD_DIR WORK_DIR RTL_FILES...
set -eu

build=$1
work=$2
shift 2
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$build/6_final.v" "$build/6_final_shift_SS.sdf" "$build/6_final_shift_FF.sdf" "$@"; do
    test -f "$file" || { echo "sim_four_state: no $file"; exit 1; }
done

status=0
check() {
    name=$1
    grep -E '^xcheck|xcheck: FAIL' "$work/$name.log" | sed "s/^/$name /"
    grep -q '^xcheck: PASS' "$work/$name.log" && return
    status=1
    grep -q 'xcheck: FAIL' "$work/$name.log" || tail -3 "$work/$name.log" | sed "s/^/$name /"
}

# Top level RTL, with the kit's clock gate model and our SRAM models
for seed in 1 2 3; do
    $SIM_TOP_RUN "$models"/asap7sc7p5t_*_RVT_TT_*.v tb/unit/models/fakeram7_*.v "$@" tb/mseg_xcheck_tb.sv \
        +seed=$seed > "$work/top_rtl_$seed.log" 2>&1 || status=1
    check top_rtl_$seed
done

# Routed tile. The kit's behavioural models name the RVT cells alone, so the
# netlist and the delays are mapped onto RVT names, and the flow's shift-mode
# delays serve, since cell and wire delays do not depend on the mode.
to_rvt='s/_ASAP7_75t_(L|SL)([^A-Za-z0-9_]|$)/_ASAP7_75t_R\2/g'
sed -E "$to_rvt" "$build/6_final.v" > "$work/netlist.v"
for corner in SS FF; do
    case $corner in SS) delays=$SIM_MAX_DELAYS ;; FF) delays=$SIM_MIN_DELAYS ;; esac
    sed -E "$to_rvt" "$build/6_final_shift_$corner.sdf" > "$work/$corner.sdf"
    $SIM_TILE_RUN "$models"/asap7sc7p5t_*_RVT_TT_*.v "$work/netlist.v" tb/mseg_xcheck_tb.sv $delays \
        +sdf="$work/$corner.sdf" +seed=1 > "$work/tile_netlist_$corner.log" 2>&1 || status=1
    check tile_netlist_$corner
done
exit $status
