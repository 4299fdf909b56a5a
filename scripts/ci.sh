#!/usr/bin/env bash
# Landing checks of the block; every step runs, and the last line counts them
set -uo pipefail

cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
logs=build/ci
mkdir -p "$logs"

# Names and options of the layout tool, and the tile's sources, come from make
# so that this script names no tool.
query() {
    make -s --no-print-directory "$@" THREADS="$threads" --eval 'show: ; @echo $(VALUE)' show
}
read -ra pnr <<< "$(query -f tools/tools.mk VALUE='$(PNR) $(PNR_FLAGS)')"
read -ra tile_rtl <<< "$(query VALUE='$(mseg_tile_RTL)')"

# The tile's last placed stage, after its scan chains are stitched
tile_stage=3_3_scan_stitch

passed=0
failed=0

step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    local result=pass
    if "$@" > "$log" 2>&1 < /dev/null; then
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    local last
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -1 | cut -c1-110)
    printf '%-4s %-15s %5d s  %-28s %s\n' "$result" "$name" $((SECONDS - start)) "$log" "$last"
}

# Function of both levels on the RTL
step tile_function signoff run signoff/mseg_tile.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out "$logs/tile_function"
step top_function signoff run signoff/mseg.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out "$logs/top_function"
step sampler python3 tests/sampler_starvation.py
step periods make check-periods
step unit_benches make unit-benches

# Tile through placement and scan stitching, from an empty build folder
step tile_place make THREADS="$threads" timing-tile scan-tile
step tile_floorplan make THREADS="$threads" check-tile
step tile_placed env LEVEL=mseg_tile STAGE="$tile_stage" "${pnr[@]}" scripts/check_placed.tcl
step tile_equiv bash tools/equiv.sh --level mseg_tile --stage "$tile_stage" --out "$logs/tile_equiv" \
    --threads "$threads" --scan-enable west_scan_en --scan-output east_scan_out "${tile_rtl[@]}"
step tile_early signoff run signoff/mseg_tile.toml -j "$threads" \
    --early "build/mseg_tile/$tile_stage.def" --out "$logs/tile_early"

# Top level through placement, with the tile's abstract
step top_place make THREADS="$threads" timing-top
step top_floorplan make THREADS="$threads" check-top
step top_early signoff run signoff/mseg.toml -j "$threads" \
    --early build/mseg/3_2_detail_place.def --out "$logs/top_early"

# Compact top through placement, from the same netlist
step compact_place make THREADS="$threads" timing-compact
step compact_floorplan make THREADS="$threads" check-compact
step compact_early signoff run signoff/mseg_compact.toml -j "$threads" \
    --early build/mseg_compact/3_2_detail_place.def --out "$logs/compact_early"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
