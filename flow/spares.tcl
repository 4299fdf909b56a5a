# Spare islands in the standard-cell area, after global placement

source flow/common.tcl

read_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Island contents
set kinds {}
foreach line [split [read [open flow/spare_island.txt]] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name for $kind" }
    lappend kinds $kind $master
}
set island_width 0
foreach {kind master} $kinds { incr island_width [$master getWidth] }

# The level's other cells, against which the spares may take 3%
set share_limit 0.03
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}

# Keep-outs: blocks with their halos, blockages and fixed cells
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lassign $grow left bottom right top
        lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of each row, west to east
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky1 <= $y0 || $ky0 >= $y1} continue
        set cut {}
        foreach stretch $free {
            lassign $stretch sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                lappend cut $stretch
                continue
            }
            if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
            if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
        }
        set free $cut
    }
    lappend rows [list $y0 $y1 [$row getOrient] [$row getSite] [[$row getSite] getWidth] [$box xMin] $free]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

set area_rows $rows

# Islands
# A site is taken by the first island that fits in a free stretch nearest the
# target, searching the row under the target and then rows above and below.
set islands {}
proc claim {row_index x0 x1} {
    global rows
    set row [lindex $rows $row_index]
    set free {}
    foreach stretch [lindex $row 6] {
        lassign $stretch sx0 sx1
        if {$x1 <= $sx0 || $x0 >= $sx1} {
            lappend free $stretch
            continue
        }
        if {$x0 > $sx0} { lappend free [list $sx0 $x0] }
        if {$x1 < $sx1} { lappend free [list $x1 $sx1] }
    }
    lset rows $row_index 6 $free
}

proc place_island {x y} {
    global rows row_height island_width islands
    set best ""
    set index -1
    foreach row $rows {
        incr index
        lassign $row y0 y1 orient site site_width origin free
        set rise [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$rise > 6 * $row_height} continue
        foreach stretch $free {
            lassign $stretch sx0 sx1
            set lo [expr {$origin + (($sx0 - $origin + $site_width - 1) / $site_width) * $site_width}]
            set hi [expr {$sx1 - $island_width}]
            if {$hi < $lo} continue
            set want [expr {$x - $island_width / 2}]
            set at [expr {$want < $lo ? $lo : ($want > $hi ? $hi : $want)}]
            set at [expr {$origin + (($at - $origin) / $site_width) * $site_width}]
            if {$at < $lo} { set at $lo }
            set cost [expr {abs($at + $island_width / 2 - $x) + $rise}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $at] }
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best cost index at
    claim $index [expr {$at - 2 * [lindex $rows $index 4]}] [expr {$at + $island_width + 2 * [lindex $rows $index 4]}]
    lassign [lindex $rows $index] y0 y1 orient
    lappend islands [list $at $y0 [expr {$at + $island_width}] $y1 $orient]
    return 1
}

# Manhattan distance from a point to an island's box
proc reach {x y island} {
    lassign $island x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {$dx + $dy}
}

# Seed on a diamond lattice, whose cells of the allowed radius tile the plane,
# then add an island at each point still out of reach, west to east.
set radius [expr {round($spare_reach * $dbu)}]
set lattice [expr {$radius - round(2.0 * $dbu)}]
for {set j 0} {$j * $lattice <= [$die yMax] + $lattice} {incr j} {
    for {set i [expr {$j % 2}]} {$i * $lattice <= [$die xMax] + $lattice} {incr i 2} {
        set x [expr {[$die xMin] + $i * $lattice}]
        set y [expr {[$die yMin] + $j * $lattice}]
        set inside 0
        foreach row $rows {
            if {$y < [lindex $row 0] || $y >= [lindex $row 1]} continue
            foreach stretch [lindex $row 6] {
                if {$x >= [lindex $stretch 0] && $x < [lindex $stretch 1]} { set inside 1 }
            }
        }
        if {$inside} { place_island $x $y }
    }
}
set seeded [llength $islands]

# Sample points every micron along and across the free stretches
set samples {}
foreach row $area_rows {
    lassign $row y0 y1
    if {($y0 - [lindex $area_rows 0 0]) % $dbu >= $row_height && $row ne [lindex $area_rows end]} continue
    foreach stretch [lindex $row 6] {
        lassign $stretch sx0 sx1
        for {set x $sx0} {$x < $sx1} {incr x $dbu} { lappend samples [list $x $y0] }
        lappend samples [list $sx1 $y0] [list $sx1 $y1] [list $sx0 $y1]
    }
}

proc out_of_reach {points islands limit} {
    global radius
    set grid [dict create]
    foreach island $islands {
        lassign $island x0 y0 x1 y1
        for {set gx [expr {($x0 - $radius) / $radius}]} {$gx <= ($x1 + $radius) / $radius} {incr gx} {
            for {set gy [expr {($y0 - $radius) / $radius}]} {$gy <= ($y1 + $radius) / $radius} {incr gy} {
                dict lappend grid $gx,$gy $island
            }
        }
    }
    set missed {}
    foreach point $points {
        lassign $point x y
        set key [expr {$x / $radius}],[expr {$y / $radius}]
        set hit 0
        if {[dict exists $grid $key]} {
            foreach island [dict get $grid $key] {
                if {[reach $x $y $island] <= $limit} {
                    set hit 1
                    break
                }
            }
        }
        if {!$hit} { lappend missed $point }
    }
    return $missed
}

# Each point still out of reach, west to east, gets an island of its own
set limit [expr {$radius - $dbu}]
set missed [lsort -integer -index 0 [out_of_reach $samples $islands $limit]]
while {[llength $missed]} {
    lassign [lindex $missed 0] x y
    if {![place_island $x $y]} {
        error "spares: no room for an island near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    set missed [out_of_reach $missed [lrange $islands end end] $limit]
}
set missed [out_of_reach $samples $islands $limit]
if {[llength $missed]} { error "spares: [llength $missed] points still out of reach" }

# Islands where control registers gather
# A register of a narrow bus (a counter, flag or state) in the control units
# should find spare_control_functions two-input functions within the reach.
# Each added island goes to the point of the standard-cell area that most
# registers still short of them can reach, and islands are added while the
# spares stay within their share of the cells.
if {[info exists spare_control_units]} {
    set functions 0
    foreach {kind master} $kinds {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
        }
        if {![$master isSequential] && $inputs >= 2} { incr functions }
    }
    if {!$functions} { error "spares: no two-input function in an island" }

    # Registers by bus, the bus named without its bit index
    if {![info exists spare_control_skip]} { set spare_control_skip {} }
    set buses {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        regsub {\$.*$} [$inst getName] {} bus
        regsub {\\\[[0-9]+\\\]$} $bus {} bus
        if {[lindex [split $bus .] 0] ni $spare_control_units} continue
        set skip 0
        foreach pattern $spare_control_skip {
            if {[regexp $pattern [$inst getName]]} { set skip 1 }
        }
        if {$skip} continue
        set box [$inst getBBox]
        dict lappend buses $bus [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set registers {}
    dict for {bus points} $buses {
        if {[llength $points] <= $spare_control_width} { lappend registers {*}$points }
    }
    if {![llength $registers]} { error "spares: no registers of narrow buses in $spare_control_units" }

    set supply {}
    foreach register $registers {
        set count 0
        foreach island $islands {
            if {[reach {*}$register $island] <= $radius} { incr count $functions }
        }
        lappend supply $count
    }

    # Targets on a 2 um grid. A target counts the short registers within the
    # reach less 2 um, so that an island a little off its target still serves
    # them. Between targets that reach as many, the one nearer to them wins,
    # so that islands go to the middle of a group rather than to its edge.
    set pitch [expr {2 * $dbu}]
    set near [expr {($radius - 2 * $dbu) / $pitch}]
    set stretches {}
    foreach row $area_rows {
        dict lappend stretches [lindex $row 0] {*}[lindex $row 6]
    }
    proc inside {x y} {
        global stretches row_height
        dict for {y0 list} $stretches {
            if {$y < $y0 || $y >= $y0 + $row_height} continue
            foreach stretch $list {
                if {$x >= [lindex $stretch 0] && $x < [lindex $stretch 1]} { return 1 }
            }
        }
        return 0
    }
    proc score {register change} {
        global pitch near reached nearness
        lassign $register x y
        set i0 [expr {round(double($x) / $pitch)}]
        set j0 [expr {round(double($y) / $pitch)}]
        for {set di -$near} {$di <= $near} {incr di} {
            set span [expr {$near - abs($di)}]
            for {set dj -$span} {$dj <= $span} {incr dj} {
                set key [expr {$i0 + $di}],[expr {$j0 + $dj}]
                incr reached($key) $change
                incr nearness($key) [expr {$change * ($near + 1 - abs($di) - abs($dj))}]
            }
        }
    }
    array set reached {}
    array set nearness {}
    foreach register $registers count $supply {
        if {$count < $spare_control_functions} { score $register 1 }
    }
    array set usable {}

    set island_area [expr {$island_width * $row_height}]
    set added 0
    while {1} {
        if {([llength $islands] + 1) * $island_area > $share_limit * $cell_area} break
        set best ""
        foreach key [lsort -dictionary [array names reached]] {
            if {$reached($key) <= 0} continue
            if {$best ne "" && ($reached($key) < $reached($best)
                || ($reached($key) == $reached($best) && $nearness($key) <= $nearness($best)))} continue
            if {![info exists usable($key)]} {
                lassign [split $key ,] i j
                set usable($key) [inside [expr {$i * $pitch}] [expr {$j * $pitch}]]
            }
            if {$usable($key)} { set best $key }
        }
        if {$best eq ""} break
        lassign [split $best ,] i j
        if {![place_island [expr {$i * $pitch}] [expr {$j * $pitch}]]} {
            set usable($best) 0
            continue
        }
        incr added
        set island [lindex $islands end]
        set served 0
        set index 0
        foreach register $registers {
            set count [lindex $supply $index]
            if {$count < $spare_control_functions && [reach {*}$register $island] <= $radius} {
                incr count $functions
                incr served
                lset supply $index $count
                if {$count >= $spare_control_functions} { score $register -1 }
            }
            incr index
        }
        if {!$served} { set usable($best) 0 }
    }
    set short 0
    foreach count $supply {
        if {$count < $spare_control_functions} { incr short }
    }
    set control_report [list \
        [format "control_units %s" $spare_control_units] \
        [format "control_registers %d in buses of at most %d bits" [llength $registers] $spare_control_width] \
        [format "control_islands %d" $added] \
        [format "control_short %d below %d two-input functions within %.1f um" $short $spare_control_functions $spare_reach] \
        [format "control_fewest %d" [tcl::mathfunc::min {*}$supply]]]
}

# Cells and ties
# Every input sits on the island's tie-low net, which an ECO cuts pin by pin.
# The flop hangs on the clock so that the tree clocks it, and stays out of
# the scan chains.
set clock_net [[$block findBTerm clk] getNet]
set number 0
set spare_area 0
foreach island [lsort -integer -index 0 [lsort -integer -index 1 $islands]] {
    lassign $island x0 y0 x1 y1 orient
    set prefix [format spare_%03d $number]
    set tie [odb::dbNet_create $block ${prefix}_tie_lo]
    set x $x0
    foreach {kind master} $kinds {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            if {$kind eq "tielo" && [$iterm isOutputSignal]} {
                $iterm connect $tie
            } elseif {$kind eq "sdff" && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        if {$kind ne "sdff"} { $inst setDoNotTouch 1 }
    }
    $tie setDoNotTouch 1
    incr number
}
global_connect

set report [open $build/reports/spares.txt w]
puts $report [format "islands %d (%d on the lattice)" $number $seeded]
puts $report [format "reach %.1f um" $spare_reach]
puts $report [format "spare_area_um2 %.2f" [expr {$spare_area / double($dbu * $dbu)}]]
puts $report [format "cell_area_um2 %.2f" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
if {[info exists control_report]} { puts $report [join $control_report \n] }
foreach island $islands {
    lassign $island x0 y0 x1 y1
    puts $report [format "island %.3f %.3f %.3f %.3f" {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {$v / double($dbu)} }]]
}
close $report
puts [read [open $build/reports/spares.txt]]
if {$spare_area > $share_limit * $cell_area} { error "spares: the islands take more than 3% of the cell area" }

save_stage 3_1_spares
