#!/bin/sh
# Metal ECO stage, run by make (flow/eco.mk) with its settings in the
# environment: ECO_BUILD, ECO_START, ECO_PLAN, ECO_LEFS, ECO_VIEWS, ECO_BOTTOM_LAYER,
# ECO_TOP_LAYER, ECO_ROUNDS, ECO_TIMING_ROUNDS, ECO_PNR, the layout tool's
# command line, and ECO_EXTRACT, the extraction's.

build=$ECO_BUILD
start=$ECO_START/6_final.def
export LEVEL=mseg LEVEL_BUILD=$build ECO_EDITS=$build/eco_spares.tcl
mkdir -p $build/logs $build/reports
rm -f $build/eco_arrivals_in.txt

layout() {
    $ECO_PNR $1 > $build/logs/$2.log 2>&1
}

# Spares beside design-rule markers are left free in the next mapping,
# since routing their island's tie net again would redraw its held M4.
: > $build/eco_avoid.txt
timing=1
remaps=0
routes=0
while :; do
    echo "metal ECO mapping $timing, $(wc -l < $build/eco_avoid.txt) spares avoided"
    arrivals=
    [ -f $build/eco_arrivals_in.txt ] && arrivals="--arrivals $build/eco_arrivals_in.txt"
    python3 flow/eco_spares.py $ECO_PLAN $start $ECO_VIEWS $arrivals --avoid $build/eco_avoid.txt \
        --edits $build/eco_spares.tcl --json $build/eco_spares.json --report $build/eco_spares.txt || exit 1

    # Routing rounds, until the design rules hold
    : > $build/eco_reroute.txt
    round=1
    remap=0
    while :; do
        echo "metal ECO round $round"
        routes=$((routes + 1))
        python3 flow/eco_splice.py prune $start $build/eco_spares.json $ECO_LEFS \
            --reroute-file $build/eco_reroute.txt --layers $ECO_BOTTOM_LAYER $ECO_TOP_LAYER \
            --out $build/eco_pruned.def --report $build/reports/eco_prune.txt || exit 1
        if ! ECO_DEF=$build/eco_pruned.def ECO_PRUNE_REPORT=$build/reports/eco_prune.txt \
            ECO_REROUTE=$build/eco_reroute.txt layout flow/eco_metal.tcl eco_metal; then
            tail -3 $build/logs/eco_metal.log
            grep -q 'avoided in the next mapping' $build/logs/eco_metal.log && [ $remaps -lt $ECO_ROUNDS ] || exit 1
            grep -o 'No access point for spare_[0-9]*_[a-z0-9_]*' $build/logs/eco_metal.log \
                | sed 's/.* //' | sort -u >> $build/eco_avoid.txt
            remap=1
            break
        fi
        python3 flow/eco_splice.py join $start $build/eco_pruned.def $build/eco_scratch.def \
            $build/reports/eco_metal.txt $build/eco_spares.json $ECO_LEFS \
            --out $build/6_final.def --report $build/reports/eco_splice.txt || exit 1
        ECO_FINAL_STEP=database layout flow/eco_final.tcl eco_database || { tail -20 $build/logs/eco_database.log; exit 1; }
        cp $build/reports/final_drc.rpt $build/reports/final_drc_$routes.rpt
        python3 flow/eco_splice.py retry $build/reports/final_drc.rpt $build/eco_spares.json $start \
            --reroute-file $build/eco_reroute.txt --avoid-file $build/eco_avoid.txt
        status=$?
        [ $status -eq 0 ] && break
        if [ $status -eq 3 ]; then
            [ $remaps -lt $ECO_ROUNDS ] || exit 1
            remap=1
            break
        fi
        [ $status -eq 1 ] && [ $round -lt $ECO_ROUNDS ] || exit 1
        round=$((round + 1))
    done
    if [ $remap -eq 1 ]; then
        remaps=$((remaps + 1))
        continue
    fi

    # Timing, on parasitics extracted as sign-off extracts them. A miss maps
    # the logic again with the arrivals that the layout gave, so that late
    # nets join the cone near its registers.
    $ECO_EXTRACT flow/eco_extract.tcl > $build/logs/eco_extract.log 2>&1 || { tail -5 $build/logs/eco_extract.log; exit 1; }
    if ECO_FINAL_STEP=final layout flow/eco_final.tcl eco_final; then
        break
    fi
    tail -3 $build/logs/eco_final.log
    grep -q 'miss on extracted wires' $build/logs/eco_final.log && [ $timing -lt $ECO_TIMING_ROUNDS ] || exit 1
    cp $build/reports/eco_arrivals.txt $build/eco_arrivals_in.txt
    timing=$((timing + 1))
done

python3 flow/eco_compare.py $build/1_synth.v $build/6_final.v $ECO_VIEWS \
    --plan $ECO_PLAN --report $build/reports/eco_compare.txt || exit 1

# The stage uses no spare flop, so the scan chains are the base's.
cp $ECO_START/reports/scan_chains.txt $build/reports/scan_chains.txt
cat $build/reports/eco_final.txt
