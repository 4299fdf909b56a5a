# Holds a placed level to its floorplan targets: utilization, pin sides and
# partners, routing layers, supply pins and the SLVT share. Exits 1 on a miss.

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "build/$level/2_2_scan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/$level/3_2_detail_place.def"}]

# Layer limits of the specification
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set failures 0
proc judge {ok item detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc load {def} {
    global tech_lef pnr_vts
    read_lef $tech_lef
    foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
    read_def $def
    return [ord::get_db_block]
}

proc logic_cell {master} {
    set type [$master getType]
    expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Utilization at the floorplan, scan flops in, taps out
set block [load $scan_def]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
judge [expr {abs($utilization - $core_utilization) <= 0.03}] utilization \
    [format "%.1f%% at the floorplan, target %.0f%% +- 3" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
ord::clear

# Outline
set block [load $placed_def]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
judge [expr {abs($height / $width - $aspect_ratio) <= 0.03 * $aspect_ratio}] aspect_ratio \
    [format "%.3f (%.3f x %.3f um)" [expr {$height / $width}] $width $height]

# Pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}

set pin_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match west_* $name]} continue
    set partner [string map {west_scan_in east_scan_out west_ east_} $name]
    set west_box [pin_box $name]
    set east_box [pin_box $partner]
    if {$west_box eq {} || $east_box eq {}} {
        lappend pin_faults "$name or $partner has no pin shape"
        continue
    }
    lassign $west_box west_layer west_x0 west_y0
    lassign $east_box east_layer east_x0 east_y0 east_x1
    if {$west_layer ne $pin_layer || $east_layer ne $pin_layer} {
        lappend pin_faults "$name on $west_layer, $partner on $east_layer"
    }
    if {$west_x0 > 0.0 || $east_x1 < $width} {
        lappend pin_faults "$name or $partner is off its edge"
    }
    if {abs($west_y0 - $east_y0) > 0.0005} {
        lappend pin_faults [format "%s at y %.3f, %s at y %.3f" $name $west_y0 $partner $east_y0]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match east_* $name] && [$block findBTerm [string map {east_scan_out west_scan_in east_ west_} $name]] eq "NULL"} {
        lappend pin_faults "$name has no west partner"
    }
}
judge [expr {![llength $pin_faults]}] chain_pins "[llength $pin_faults] faults [lrange $pin_faults 0 4]"

lassign [pin_box clk] clock_layer clock_x0 clock_y0 clock_x1 clock_y1
set clock_offset [expr {($clock_x0 + $clock_x1) / 2 - $width / 2}]
judge [expr {$clock_layer eq $clock_pin_layer && $clock_y1 >= $height && abs($clock_offset) <= 0.01 * $width}] clock_pin \
    [format "%s, %.3f um from the middle of the north edge" $clock_layer $clock_offset]

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
judge [expr {[[$tech findLayer $max_routing_layer] getRoutingLevel] <= $top_level}] routing_setting \
    "the flow routes up to $max_routing_layer, the limit is $top_layer"

# The level of a box's layer, or of a via's upper layer
proc box_level {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} { set layer [[$box getTechVia] getTopLayer] }
    if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
    $layer getRoutingLevel
}

set high_shapes 0
foreach net [$block getNets] {
    set limit [expr {[$net isSpecial] ? $top_supply_level : $top_level}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[box_level $box] > $limit} { incr high_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $limit} { incr high_shapes }
    }
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[box_level $box] > $limit} { incr high_shapes }
        }
    }
}
judge [expr {$high_shapes == 0}] routing_layers "$high_shapes shapes above $top_layer (supply $top_supply_layer)"

# Supply pins
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    judge [expr {[llength $layers] > 0 && [lsort -unique $layers] eq $strap_layer}] supply_$supply \
        "[llength $layers] pin shapes on [lsort -unique $layers]"
}

# Threshold flavours
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    if {[regexp {_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] slvt_share \
    [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" [expr {100 * $slvt_share}] $cells \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_limit}]]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
