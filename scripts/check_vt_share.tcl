# SLVT share and utilization of each level, from its latest database. Exits 1
# where SLVT exceeds the specification's 28% of a level's cells.

source flow/platform.tcl

set root [expr {[info exists ::env(VT_BUILD)] ? $::env(VT_BUILD) : "build"}]
if {![info exists ::env(VT_LEVELS)] || [string trim $::env(VT_LEVELS)] eq ""} {
    puts "check_vt_share: no levels given in VT_LEVELS"
    exit 1
}
set levels $::env(VT_LEVELS)
set stages {6_final 5_2_route 4_1_cts 3_3_scan_stitch 3_2_detail_place}
set slvt_limit 0.28
set tile_start_utilization 0.58

set failures 0
proc judge {status item detail} {
    global failures
    puts [format "%-4s %-30s %s" $status $item $detail]
    if {$status eq "FAIL"} { incr failures }
}

proc um2 {block width height} {
    set dbu [$block getDbUnitsPerMicron]
    expr {double($width) * $height / $dbu / $dbu}
}

set counts {}
set tile_counts {}
foreach level $levels {
    # Latest stage of the level
    set stage ""
    foreach name $stages {
        if {[file exists $root/$level/$name.odb]} { set stage $name; break }
    }
    if {$stage eq ""} {
        judge FAIL slvt_share_$level "no database of $level in $root/$level"
        continue
    }
    read_db $root/$level/$stage.odb
    set block [ord::get_db_block]

    # Logic cells by flavour, and the areas that count for utilization:
    # cells, taps and macros, without fill and decap
    set flavours {R 0 L 0 SL 0}
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [um2 $block [$master getWidth] [$master getHeight]]
        if {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[string match BLOCK* $type]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            if {![regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
                judge FAIL slvt_share_$level "cell [$master getName] has no flavour suffix"
                continue
            }
            dict incr flavours $flavour
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    dict set counts $level $flavours
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mseg_tile"} { incr tiles }
    }
    if {$tiles} { dict set tile_counts $level $tiles }
    if {!$cells} {
        judge FAIL slvt_share_$level "no logic cells in $stage"
        ord::clear
        continue
    }
    set share [expr {double([dict get $flavours SL]) / $cells}]
    judge [expr {$share <= $slvt_limit ? "pass" : "FAIL"}] slvt_share_$level \
        [format "%.1f%% of %d cells in %s (RVT %d, LVT %d, SLVT %d), limit %.0f%%" [expr {100 * $share}] $cells $stage \
            [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100 * $slvt_limit}]]

    set core [$block getCoreArea]
    set core_area [um2 $block [$core dx] [$core dy]]
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    set detail [format "%.1f%% in %s (cells %.1f, taps %.1f, macros %.1f over a core of %.1f um2)" \
        [expr {100 * $utilization}] $stage $cell_area $tap_area $macro_area $core_area]
    if {$level eq "mseg_tile"} {
        append detail [format ", %+.1f points from the floorplan's %.0f%% start" \
            [expr {100 * ($utilization - $tile_start_utilization)}] [expr {100 * $tile_start_utilization}]]
    }
    judge note utilization_$level $detail
    ord::clear
}

# The whole block of each top, each tile counted as often as the top places it
dict for {level tiles} $tile_counts {
    if {![dict exists $counts mseg_tile]} continue
    set slvt [expr {[dict get $counts $level SL] + $tiles * [dict get $counts mseg_tile SL]}]
    set cells [expr {[tcl::mathop::+ {*}[dict values [dict get $counts $level]]] + \
        $tiles * [tcl::mathop::+ {*}[dict values [dict get $counts mseg_tile]]]}]
    judge note slvt_share_block_$level [format "%.1f%% of %d cells, the top's own and %d tiles'" \
        [expr {100.0 * $slvt / $cells}] $cells $tiles]
}

if {$failures} {
    puts "check_vt_share: $failures failed"
    exit 1
}
puts "check_vt_share: all passed"
