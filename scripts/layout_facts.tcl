# Reads a routed level and writes what an integrator needs of it: outline,
# pins by group, supplies, routing layers, keep-outs and the tile abutment.
# usage: LEVEL=mseg_tile FACTS_DB=... FACTS_OUT=... with the layout tool

set level $::env(LEVEL)
set db_file [expr {[info exists ::env(FACTS_DB)] ? $::env(FACTS_DB) : "build/$level/6_final.odb"}]
set out_file [expr {[info exists ::env(FACTS_OUT)] ? $::env(FACTS_OUT) : "build/$level/layout_facts.txt"}]
if {![file exists $db_file]} {
    puts "layout_facts: no database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

set out [open $out_file.tmp w]
proc fact {args} {
    global out
    puts $out [join $args " "]
}

fact level $level
fact database $db_file
set stamp [file rootname $db_file].sha
if {[file exists $stamp]} { fact stage_stamp [string trim [read [open $stamp]]] }
fact outline_um [um [$die dx]] [um [$die dy]]

# Routing layers of the kit, bottom up
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
proc level_of {name} {
    global routing_layers
    lsearch $routing_layers $name
}
proc via_top {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getBlockVia] }
    [$via getTopLayer] getName
}

# Edge of a pin shape, and its place along that edge
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return [list west [expr {([$box yMin] + [$box yMax]) / 2}]] }
    if {[$box xMax] >= [$die xMax]} { return [list east [expr {([$box yMin] + [$box yMax]) / 2}]] }
    if {[$box yMax] >= [$die yMax]} { return [list north [expr {([$box xMin] + [$box xMax]) / 2}]] }
    if {[$box yMin] <= [$die yMin]} { return [list south [expr {([$box xMin] + [$box xMax]) / 2}]] }
    return [list inside 0]
}

# Signal pins by group
set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} {
        puts "layout_facts: pin $name has no shape"
        exit 1
    }
    set box [lindex $boxes 0]
    lassign [edge_of $box] edge place
    dict lappend groups $base [list $index [$bterm getIoType] $edge [[$box getTechLayer] getName] $place \
        [expr {[$box getDX]}] [expr {[$box getDY]}]]
}
if {![dict size $groups]} {
    puts "layout_facts: no signal pins in $db_file"
    exit 1
}

# One line a group: name, direction, pins, edge, layer, first and last pin
# centre along the edge, smallest pitch, pin shape, and the bits at the two
# ends of a bus
set group_lines {}
dict for {base pins} $groups {
    set indices [lmap pin $pins { lindex $pin 0 }]
    set label $base
    if {[lindex $indices 0] ne ""} {
        set indices [lsort -integer $indices]
        set label "$base\[[lindex $indices end]:[lindex $indices 0]\]"
    }
    set directions [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    set edges [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
    set layers [lsort -unique [lmap pin $pins { lindex $pin 3 }]]
    set places [lsort -integer [lmap pin $pins { lindex $pin 4 }]]
    set pitch -
    if {[llength $places] > 1} {
        set pitch [expr {[lindex $places end] - [lindex $places 0]}]
        foreach low [lrange $places 0 end-1] high [lrange $places 1 end] { set pitch [expr {min($pitch, $high - $low)}] }
        set pitch [um $pitch]
    }
    lassign [lindex $pins 0] - - - - - shape_x shape_y
    set ends {}
    if {[llength $pins] > 1} {
        set by_place [lsort -integer -index 4 $pins]
        set ends "bits [lindex $by_place 0 0] [lindex $by_place end 0]"
    }
    lappend group_lines [list [join $edges /] [lindex $places end] \
        "pin_group $label [join $directions /] [llength $pins] [join $edges /] [join $layers /] [um [lindex $places 0]] [um [lindex $places end]] $pitch [um $shape_x]x[um $shape_y] $ends"]
}
# West and east from the north end down, then the rest
foreach edge {west east north south inside} {
    foreach line [lsort -integer -decreasing -index 1 [lsearch -all -inline -index 0 $group_lines $edge]] {
        fact {*}[lindex $line 2]
    }
}

# Supply pins: straps, their layer, direction, width, pitch and extent
foreach bterm $supplies {
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {![llength $boxes]} {
        puts "layout_facts: supply pin [$bterm getName] has no shape"
        exit 1
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set first [lindex $boxes 0]
    set vertical [expr {[$first getDY] > [$first getDX]}]
    set centres [lsort -integer [lmap box $boxes { expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2} }]]
    set pitch -
    if {[llength $centres] > 1} {
        set pitch [expr {[lindex $centres end] - [lindex $centres 0]}]
        foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] { set pitch [expr {min($pitch, $high - $low)}] }
        set pitch [um $pitch]
    }
    set across [expr {$vertical ? [$first getDX] : [$first getDY]}]
    set along_low [expr {$vertical ? [$first yMin] : [$first xMin]}]
    set along_high [expr {$vertical ? [$first yMax] : [$first xMax]}]
    fact supply_pin [$bterm getName] [$bterm getSigType] [join $layers /] [expr {$vertical ? "vertical" : "horizontal"}] \
        [llength $boxes] width [um $across] pitch $pitch centres [um [lindex $centres 0]] [um [lindex $centres end]] \
        extent [um $along_low] [um $along_high]
}

# Wiring by layer, in um of wire, and the highest layer that any shape of
# the level reaches, macros' pins and obstructions included
set signal_wiring {}
set supply_wiring {}
set highest 0
proc reach {name} {
    global highest
    set highest [expr {max($highest, [level_of $name])}]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Shapes of the level's own wiring inside a macro outline, more than a micron
# from its edges, so that pin access at the edges is not counted
set inner_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend inner_boxes [list [[$inst getMaster] getName] [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
        [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
}
proc inside_macro {shape} {
    global inner_boxes
    foreach box $inner_boxes {
        lassign $box master x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} { return $master }
    }
    return ""
}
set over_macros {}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                reach [via_top $shape]
                continue
            }
            set name [[$shape getTechLayer] getName]
            reach $name
            dict incr signal_wiring $name [expr {max([$shape getDX], [$shape getDY])}]
            set master [inside_macro $shape]
            if {$master ne ""} { dict incr over_macros $master:$name:signal }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                reach [via_top $box]
                continue
            }
            set name [[$box getTechLayer] getName]
            reach $name
            dict incr supply_wiring $name [expr {max([$box getDX], [$box getDY])}]
            set master [inside_macro $box]
            if {$master ne ""} { dict incr over_macros $master:$name:supply }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { reach [[$box getTechLayer] getName] }
    }
}
set masters {}
foreach inst $macros { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
    set layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend layers [[$box getTechLayer] getName]
        reach [[$box getTechLayer] getName]
    }
    fact macro_obstructs $name [lsort -unique -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} $layers]
}

proc by_layer {wiring} {
    global routing_layers
    set text {}
    foreach layer $routing_layers {
        if {[dict exists $wiring $layer]} { lappend text $layer [expr {round([dict get $wiring $layer] / double($::dbu))}] }
    }
    return $text
}
fact signal_wiring_um {*}[by_layer $signal_wiring]
fact supply_wiring_um {*}[by_layer $supply_wiring]
fact highest_layer [lindex $routing_layers $highest]
fact free_above {*}[lrange $routing_layers [expr {$highest + 1}] end]
if {[llength $macros]} {
    set text {}
    foreach key [lsort [dict keys $over_macros]] { lappend text $key [dict get $over_macros $key] }
    fact shapes_inside_macros {*}[expr {[llength $text] ? $text : "none"}]
}

# Keep-outs
set halos 0
foreach inst $macros { if {[$inst getHalo] ne "NULL"} { incr halos } }
fact instance_halos $halos
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    fact placement_blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [expr {[$blockage isSoft] ? "soft" : "hard"}]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    fact routing_obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Macros, and the distance from each to the nearest row on every side
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach inst [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $macros] {
    set box [$inst getBBox]
    set gaps {west {} east {} south {} north {}}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            if {$x1 <= [$box xMin]} { dict lappend gaps west [expr {[$box xMin] - $x1}] }
            if {$x0 >= [$box xMax]} { dict lappend gaps east [expr {$x0 - [$box xMax]}] }
        }
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
            if {$y1 <= [$box yMin]} { dict lappend gaps south [expr {[$box yMin] - $y1}] }
            if {$y0 >= [$box yMax]} { dict lappend gaps north [expr {$y0 - [$box yMax]}] }
        }
    }
    set clearance {}
    dict for {side values} $gaps {
        lappend clearance $side [expr {[llength $values] ? [um [tcl::mathfunc::min {*}$values]] : "-"}]
    }
    fact macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] row_clearance {*}$clearance
}

# Abutment
# In the tile: every west pin and its east partner on one layer and at one y.
# At the top: the gap between neighbouring tiles and the nets that cross it.
proc pin_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $macros]} {
    set pairs 0
    set worst 0
    set layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match west_* $name]} continue
        set partner [$block findBTerm [string map {west_scan_in east_scan_out west_ east_} $name]]
        if {$partner eq "NULL"} {
            puts "layout_facts: $name has no east partner"
            exit 1
        }
        set west_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set east_box [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
        set worst [expr {max($worst, abs([lindex [pin_centre $west_box] 1] - [lindex [pin_centre $east_box] 1]))}]
        lappend layers [[$west_box getTechLayer] getName] [[$east_box getTechLayer] getName]
        incr pairs
    }
    fact pin_pairs $pairs layers [lsort -unique $layers] largest_y_offset [um $worst]
} else {
    # Tiles in chain order, each row with its orientation and direction. A
    # row's neighbours face each other across a channel. Where the chain
    # turns into the next row, the gap is the strip between the rows.
    set tiles [lsort -dictionary -index 0 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "mseg_tile"} continue
        list [$inst getName] $inst
    }]]
    set rows {}
    foreach entry $tiles {
        lassign $entry name inst
        dict lappend rows [[$inst getBBox] yMin] $entry
    }
    set row 0
    foreach y [lsort -integer [dict keys $rows]] {
        set members [dict get $rows $y]
        set first [lindex $members 0 1]
        set last [lindex $members end 1]
        set direction [expr {[llength $members] < 2 ? "-" :
            [lindex [$last getLocation] 0] > [lindex [$first getLocation] 0] ? "west_to_east" : "east_to_west"}]
        fact tile_row $row [join [lsort -unique [lmap entry $members { [lindex $entry 1] getOrient }]] /] $direction \
            y [um $y] [lmap entry $members { lindex $entry 0 }]
        incr row
    }
    set pair_kind {}
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        lassign $left left_name left_inst
        lassign $right right_name right_inst
        set left_box [$left_inst getBBox]
        set right_box [$right_inst getBBox]
        if {[$left_box yMin] == [$right_box yMin]} {
            set gap [expr {max([$right_box xMin] - [$left_box xMax], [$left_box xMin] - [$right_box xMax])}]
            fact channel $left_name $right_name [um $gap]
            dict set pair_kind $left_name channel
        } else {
            set gap [expr {max([$right_box yMin] - [$left_box yMax], [$left_box yMin] - [$right_box yMax])}]
            set end [expr {[lindex [$left_inst getLocation] 0] > [lindex [[lindex $tiles 0 1] getLocation] 0] ? "east" : "west"}]
            fact turn $left_name $right_name end $end row_gap [um $gap]
            dict set pair_kind $left_name turn
        }
    }

    # Nets from a tile's east pin to the next tile's west pin: in a row, a
    # straight M4 wire when they line up; at a turn, a wire along the array's
    # end, which repair may have buffered. A buffered pair counts the wire of
    # the net at the east pin.
    proc buffers_back {net source} {
        set count 0
        while {$net ne "NULL" && $net ne $source && $count < 16} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return -1 }
            set input [lmap iterm [[$driver getInst] getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
                set iterm
            }]
            if {[llength $input] != 1} { return -1 }
            set net [[lindex $input 0] getNet]
            incr count
        }
        expr {$net eq $source ? $count : -1}
    }
    foreach kind {channel turn} {
        set pair_nets($kind) 0
        set straight_nets($kind) 0
        set buffered_nets($kind) 0
        set most_buffers($kind) 0
        set pair_offset($kind) 0
        set pair_layers($kind) {}
    }
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        lassign $left left_name left_inst
        lassign $right right_name right_inst
        set kind [dict get $pair_kind $left_name]
        set axis [expr {$kind eq "channel" ? 1 : 0}]
        foreach east [$left_inst getITerms] {
            if {![string match east_* [[$east getMTerm] getName]]} continue
            set net [$east getNet]
            set west [$right_inst findITerm [string map {east_scan_out west_scan_in east_ west_} [[$east getMTerm] getName]]]
            if {$net eq "NULL" || $west eq "NULL"} {
                puts "layout_facts: $left_name/[[$east getMTerm] getName] has no partner on a net"
                exit 1
            }
            set buffers [buffers_back [$west getNet] $net]
            if {$buffers < 0} {
                puts "layout_facts: $right_name/[[$west getMTerm] getName] is not joined to $left_name by wire or buffers"
                exit 1
            }
            incr pair_nets($kind)
            if {$buffers} {
                incr buffered_nets($kind)
                set most_buffers($kind) [expr {max($most_buffers($kind), $buffers)}]
            }
            set pair_offset($kind) [expr {max($pair_offset($kind), abs([lindex [pin_centre [$east getBBox]] $axis] - [lindex [pin_centre [$west getBBox]] $axis]))}]
            set wire [$net getWire]
            set flat 0
            if {$wire ne "NULL"} {
                $iterator begin $wire
                while {[$iterator next $shape]} {
                    if {[$shape isVia]} {
                        incr flat 2
                        continue
                    }
                    lappend pair_layers($kind) [[$shape getTechLayer] getName]
                    incr flat
                }
            }
            if {$flat == 1 && !$buffers} { incr straight_nets($kind) }
        }
    }
    fact channel_nets $pair_nets(channel) straight $straight_nets(channel) layers [lsort -unique $pair_layers(channel)] \
        largest_y_offset [um $pair_offset(channel)]
    if {$pair_nets(turn)} {
        fact turn_nets $pair_nets(turn) straight $straight_nets(turn) buffered $buffered_nets(turn) \
            most_buffers $most_buffers(turn) layers [lsort -unique $pair_layers(turn)] largest_x_offset [um $pair_offset(turn)]
    }
}

close $out
file rename -force $out_file.tmp $out_file
puts "layout_facts: wrote $out_file"
