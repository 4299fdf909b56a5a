# Holds a placed level to its floorplan targets: utilization, outline, macros
# and keep-outs, pin sides and partners, scan chains, routing layers, supply
# pins and the SLVT share. Exits 1 on a miss.

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

set build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$build/2_2_scan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/3_2_detail_place.def"}]
set stitched_def [expr {[info exists ::env(STITCHED_DEF)] ? $::env(STITCHED_DEF) : "$build/3_3_scan_stitch.def"}]
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/mseg_tile/6_final.v"}]

# Layer limits of the specification
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set area_limit ""
regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([\d.]+)} $limits -> area_limit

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
    if {[llength [info procs macro_lef_files]]} {
        foreach lef [macro_lef_files] { read_lef $lef }
    }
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

if {![info exists hard_blocks]} {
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
} else {
    # Utilization of each bay at the floorplan, scan flops in, taps out. The
    # global placer can't hold a bay to its target density if its cells fill more
    # than that share of the rows.
    set block [load $scan_def]
    set bay_boxes {}
    set bay_faults {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        dict set bay_boxes [$group getName] $boxes
        set cell_area 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set row_area 0.0
        foreach row [$block getRows] {
            set rows [$row getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set dx [expr {min([$rows xMax], $x1) - max([$rows xMin], $x0)}]
                set dy [expr {min([$rows yMax], $y1) - max([$rows yMin], $y0)}]
                if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + [um $dx] * [um $dy]}] }
            }
        }
        set share [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
        lappend bay_shares [format "%s %.1f%%" [$group getName] [expr {100 * $share}]]
        if {$share > $place_density} { lappend bay_faults [$group getName] }
    }
    judge [expr {[dict size $bay_boxes] > 0 && ![llength $bay_faults]}] utilization \
        "bays over [expr {round(100 * $place_density)}]%: [llength $bay_faults] {$bay_faults}; [join $bay_shares {, }]"
    ord::clear

    # Outline
    set block [load $placed_def]
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set area [expr {$width * $height}]
    if {$tile_rows == 1} {
        judge [expr {abs($width / $height - $width_ratio) <= 0.03 * $width_ratio}] aspect_ratio \
            [format "%.3f:1 (%.3f x %.3f um)" [expr {$width / $height}] $width $height]
    } else {
        # A top with its tiles in rows is held to at most 3:1, beside the
        # outline area of its limits file.
        set max_width_ratio 3.0
        judge [expr {$width / $height <= $max_width_ratio}] aspect_ratio \
            [format "%.3f:1 (%.3f x %.3f um), limit %.0f:1" [expr {$width / $height}] $width $height $max_width_ratio]
    }
    judge [expr {$area_limit ne "" && $area <= $area_limit}] die_area \
        [format "%.1f um2, limit %s um2 (signoff/$level.limits.toml)" $area [expr {$area_limit eq "" ? "missing" : $area_limit}]]

    # Macros: orientation, inside the die, no overlaps. Tiles stand in rows
    # of equal length, and every second row is turned by 180 degrees.
    set orientations {}
    foreach name $point_macros orientation {MY R0 MY} { dict set orientations $name $orientation }
    dict set orientations $label_macro R0
    set tile_names [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} continue
        $inst getName
    }]]
    set row_tiles [expr {max(1, [llength $tile_names] / $tile_rows)}]
    foreach name $tile_names {
        set row [expr {[lsearch -exact $tile_names $name] / $row_tiles}]
        dict set orientations $name [expr {$row % 2 ? "R180" : "R0"}]
    }
    set macro_faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set unit [lindex [split $name .] 0]
        set wanted [expr {[dict exists $orientations $unit] ? [dict get $orientations $unit] : "R0"}]
        if {[$inst getOrient] ne $wanted} { lappend macro_faults "$name [$inst getOrient], not $wanted" }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend macro_faults "$name outside the die"
        }
        if {![$inst isFixed]} { lappend macro_faults "$name not fixed" }
        foreach {other other_box} $macros {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend macro_faults "$name overlaps $other"
            }
        }
        lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    judge [expr {[llength $macros] == 24 && ![llength $macro_faults]}] macros \
        "[expr {[llength $macros] / 2}] macros, [llength $macro_faults] faults [lrange $macro_faults 0 4]"

    # Over a tile the top routes on M6 and M7 alone, so the tile's abstract
    # must block M1 to M5 over its whole outline.
    set tile_master [[ord::get_db] findMaster [lindex $hard_blocks 0]]
    set blocked {}
    foreach box [$tile_master getObstructions] {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$tile_master getWidth] && [$box yMax] >= [$tile_master getHeight]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open_layers [lmap layer {M1 M2 M3 M4 M5} { if {$layer in $blocked} continue; set layer }]
    judge [expr {![llength $open_layers]}] tile_routing "M1 to M5 blocked over the tile but for {$open_layers}"

    # Tile rows: the tiles in chain order, one y a row, rows from the south,
    # the first row running east and every second row back west
    set tiles $tile_names
    set tile_rows_found {}
    set order_faults {}
    if {[llength $tiles] != 8 || [llength $tiles] % $tile_rows} {
        lappend order_faults "[llength $tiles] tiles in $tile_rows rows"
    }
    set row_notes {}
    for {set row 0} {$row < $tile_rows} {incr row} {
        set members [lrange $tiles [expr {$row * $row_tiles}] [expr {($row + 1) * $row_tiles - 1}]]
        if {![llength $members]} continue
        set ys [lsort -integer -unique [lmap name $members { lindex [dict get $macros $name] 1 }]]
        if {[llength $ys] != 1} { lappend order_faults "row $row at [llength $ys] heights" }
        set xs [lmap name $members { lindex [dict get $macros $name] 0 }]
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        if {$xs ne [lsort -integer $direction $xs]} { lappend order_faults "row $row out of chain order" }
        if {[llength $tile_rows_found] && [lindex $ys 0] <= [lindex $tile_rows_found end]} {
            lappend order_faults "row $row not north of row [expr {$row - 1}]"
        }
        lappend tile_rows_found $members [lindex $ys 0]
        lappend row_notes [format "%s to %s %s at y %.3f" [lindex $members 0] [lindex $members end] \
            [expr {$row % 2 ? "east to west" : "west to east"}] [um [lindex $ys 0]]]
    }
    set row_count [expr {[llength $tile_rows_found] / 2}]
    judge [expr {![llength $order_faults]}] tile_rows \
        "$row_count [expr {$row_count == 1 ? "row" : "rows"}] of $row_tiles from the south: [join $row_notes {, }]; [llength $order_faults] faults [lrange $order_faults 0 2]"

    # Middle strip: every turn wire grows with the strip's height, and the
    # flow can't repair the turn's slew, so the rows stand no farther apart
    # than the settings' strip and the half and three M4 pitches that the
    # floorplan may add to put the clock pins under an M6 track.
    if {$tile_rows > 1} {
        set strip_limit [expr {$middle_strip + 3.5 * [dict get $track_pitch M4]}]
        set strips {}
        set strip_faults {}
        foreach {members row_y} [lrange $tile_rows_found 0 end-2] {next_members next_y} [lrange $tile_rows_found 2 end] {
            set top_edge [tcl::mathfunc::max {*}[lmap name $members { lindex [dict get $macros $name] 3 }]]
            set strip [um [expr {$next_y - $top_edge}]]
            lappend strips [format %.3f $strip]
            if {$strip <= 0 || $strip > $strip_limit + 1e-6} { lappend strip_faults [format "%.3f um" $strip] }
        }
        judge [expr {[llength $strips] && ![llength $strip_faults]}] middle_strip \
            [format "%s um between the rows, limit %.3f um (%.3f um and 3.5 M4 pitches)" [join $strips {, }] $strip_limit $middle_strip]
    }

    # Tile channels: at most the specification's 10 um wide, and free of cells
    set channels {}
    set channel_faults {}
    foreach {members row_y} $tile_rows_found {
        foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
            lassign [lsort -integer -index 0 [list [dict get $macros $left] [dict get $macros $right]]] west east
            set gap [um [expr {[lindex $east 0] - [lindex $west 2]}]]
            if {$gap > 10.0 || $gap <= 0} { lappend channel_faults [format "%s to %s %.3f um" $left $right $gap] }
            lappend channels [list [lindex $west 2] [expr {max([lindex $west 1], [lindex $east 1])}] \
                [lindex $east 0] [expr {min([lindex $west 3], [lindex $east 3])}]]
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend intruders [$inst getName]
            }
        }
    }
    set widths [lsort -unique [lmap channel $channels { format %.3f [um [expr {[lindex $channel 2] - [lindex $channel 0]}]] }]]
    judge [expr {[llength $channels] && ![llength $channel_faults]}] tile_channels \
        "[llength $channels] channels of [join $widths {, }] um, limit 10 um; [llength $channel_faults] faults [lrange $channel_faults 0 2]"
    judge [expr {![llength $intruders]}] channel_cells "[llength $intruders] cells in the tile channels [lrange $intruders 0 4]"

    # Keep-outs: rows are cut the halo's width around every macro and tile, so
    # no cell stands inside it, and a hard blockage covers every tile channel.
    lassign $row_halo halo_x halo_y
    set dbu [$block getDbUnitsPerMicron]
    set halo_dx [expr {round($halo_x * $dbu)}]
    set halo_dy [expr {round($halo_y * $dbu)}]
    set kept_out {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach {name macro_box} $macros {
            lassign $macro_box x0 y0 x1 y1
            if {[$box xMin] < $x1 + $halo_dx && $x0 - $halo_dx < [$box xMax] &&
                [$box yMin] < $y1 + $halo_dy && $y0 - $halo_dy < [$box yMax]} {
                lappend kept_out "[$inst getName] by $name"
                break
            }
        }
    }
    set hard_blockages [lmap blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    # A strip of a channel narrower than a site can hold no cell, so a
    # blockage may fall short of the channel by less than that.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set open_channels 0
    set shortfalls {}
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set short [expr {$x1 - $x0}]
        foreach blockage $hard_blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {$by0 > $y0 || $by1 < $y1} continue
            set short [expr {min($short, ($x1 - $x0) - max(0, min($x1, $bx1) - max($x0, $bx0)))}]
        }
        if {$short >= $site_width} {
            incr open_channels
        } elseif {$short > 0} {
            lappend shortfalls [format %.3f [um $short]]
        }
    }
    set short_note [expr {[llength $shortfalls] ? " ([llength $shortfalls] short of their channel by [join [lsort -unique $shortfalls] {, }] um, under a site)" : ""}]
    judge [expr {![llength $kept_out] && !$open_channels}] keep_outs \
        [format "%d cells within %.3f x %.3f um of a macro or tile%s; %d of %d channels under a hard blockage%s" \
            [llength $kept_out] $halo_x $halo_y [expr {[llength $kept_out] ? " [lrange $kept_out 0 2]" : ""}] \
            [expr {[llength $channels] - $open_channels}] [llength $channels] $short_note]

    # Chain pins of neighbouring tiles. In a row each east pin meets its west
    # partner across the channel at the same y, on one net. Where the chain
    # turns into the next row, the two pins face each other across the
    # array's end, one above the other, within an M5 pitch in x, since the
    # turned row sits half a pitch off to keep its pins on the tracks. Repair
    # may buffer a turn's long nets, so there the west pin's net must lead
    # back to the east pin's through buffers alone.
    proc buffers_between {net source} {
        set count 0
        while {$net ne "NULL" && $net ne $source && $count < 16} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return -1 }
            set input [lsearch -inline -all [lmap iterm [[$driver getInst] getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
                set iterm
            }] *]
            if {[llength $input] != 1} { return -1 }
            set net [[lindex $input 0] getNet]
            incr count
        }
        expr {$net eq $source ? $count : -1}
    }
    set pitch_m5 [expr {round([dict get $track_pitch M5] * $dbu)}]
    set abutment_faults {}
    set row_pairs 0
    set row_pins 0
    set turn_notes {}
    foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
        set from_inst [$block findInst $from]
        set to_inst [$block findInst $to]
        lassign [dict get $macros $from] from_x0 from_y0 from_x1 from_y1
        lassign [dict get $macros $to] to_x0 to_y0 to_x1 to_y1
        set from_row [expr {[lsearch -exact $tiles $from] / $row_tiles}]
        set turn [expr {$from_row != [lsearch -exact $tiles $to] / $row_tiles}]
        set end_x [expr {$from_row % 2 ? "west" : "east"}]
        set eastward [expr {$to_x0 > $from_x0}]
        set pins 0
        set spread 0
        set reach {}
        set buffered 0
        set most_buffers 0
        foreach iterm [$from_inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match east_* $pin]} continue
            set partner [string map {east_scan_out west_scan_in east_ west_} $pin]
            set other [$to_inst findITerm $partner]
            if {$other eq "NULL"} {
                lappend abutment_faults "$to has no $partner"
                continue
            }
            set buffers [expr {[$iterm getNet] eq "NULL" ? -1 : [buffers_between [$other getNet] [$iterm getNet]]}]
            if {$buffers < 0 || ($buffers > 0 && !$turn)} {
                lappend abutment_faults "$from/$pin and $to/$partner on different nets"
            } elseif {$buffers > 0} {
                incr buffered
                set most_buffers [expr {max($most_buffers, $buffers)}]
            }
            set box [$iterm getBBox]
            set partner_box [$other getBBox]
            set layers [lmap term [list $iterm $other] {
                [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName
            }]
            if {[lindex $layers 0] ne [lindex $layers 1]} { lappend abutment_faults "$from/$pin on [lindex $layers 0], $to/$partner on [lindex $layers 1]" }
            incr pins
            if {$turn} {
                # Both pins at the end where the row stops
                set on_end [expr {$end_x eq "east" ? [$box xMax] >= $from_x1 && [$partner_box xMax] >= $to_x1
                    : [$box xMin] <= $from_x0 && [$partner_box xMin] <= $to_x0}]
                set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$partner_box xMin] + [$partner_box xMax]) / 2)}]
                set spread [expr {max($spread, $dx)}]
                lappend reach [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$partner_box yMin] + [$partner_box yMax]) / 2)}]
                if {!$on_end || $dx > $pitch_m5} {
                    lappend abutment_faults [format "%s/%s and %s/%s %.3f um apart in x, %s" $from $pin $to $partner [um $dx] \
                        [expr {$on_end ? "at the $end_x end" : "not both at the array's $end_x end"}]]
                }
            } else {
                set facing [expr {$eastward ? [$box xMax] >= $from_x1 && [$partner_box xMin] <= $to_x0
                    : [$box xMin] <= $from_x0 && [$partner_box xMax] >= $to_x1}]
                set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$partner_box yMin] + [$partner_box yMax])) / 2.0}]
                if {!$facing || $dy > 0.0005 * $dbu} {
                    lappend abutment_faults [format "%s/%s at y %.3f, %s/%s at y %.3f%s" $from $pin [um [$box yMin]] $to $partner \
                        [um [$partner_box yMin]] [expr {$facing ? "" : ", not facing"}]]
                }
            }
        }
        if {!$pins} { lappend abutment_faults "$from has no chain pins toward $to" }
        if {$turn} {
            set reach [lsort -integer $reach]
            lappend turn_notes [format "%s to %s across the %s end, %d pins within %.3f um in x, %.1f to %.1f um apart in y, %d nets buffered%s" \
                $from $to $end_x $pins [um $spread] [um [lindex $reach 0]] [um [lindex $reach end]] $buffered \
                [expr {$buffered ? " (at most $most_buffers buffers)" : ""}]]
        } else {
            incr row_pairs
            incr row_pins $pins
        }
    }
    judge [expr {![llength $abutment_faults]}] tile_abutment \
        "$row_pairs pairs of tiles in the rows with $row_pins chain pins[expr {[llength $turn_notes] ? "; [join $turn_notes {; }]" : ""}]; [llength $abutment_faults] faults [lrange $abutment_faults 0 2]"

    # Bays: each unit's registers stand in its bay after placement. The
    # regions go before repair, which may slide a cell along a late path, so
    # a cell may stand up to the width of a long-wire stage's box outside.
    set bay_margin [lindex $pipe_box 0]
    set bay_of {}
    foreach {bay units} $bays { foreach unit $units { dict set bay_of $unit $bay } }
    foreach {name stage} $pipe_stages { foreach unit [lindex $stage 2] { dict set bay_of $unit $name } }
    set strays {}
    set counted 0
    set furthest 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(u_\w+)\.} $name -> unit] || ![dict exists $bay_of $unit]} continue
        set bay [dict get $bay_of $unit]
        foreach {channel pattern} $channel_registers { if {[regexp $pattern $name]} { set bay $channel } }
        if {![dict exists $bay_boxes $bay]} {
            lappend strays "$name in $bay, which has no region"
            continue
        }
        lassign [$inst getLocation] x y
        set outside ""
        foreach box [dict get $bay_boxes $bay] {
            lassign $box x0 y0 x1 y1
            set distance [um [expr {max($x0 - $x, 0, $x - $x1, $y0 - $y, $y - $y1)}]]
            if {$outside eq "" || $distance < $outside} { set outside $distance }
        }
        set furthest [expr {max($furthest, $outside)}]
        incr counted
        if {$outside > $bay_margin} { lappend strays "$name [format %.1f $outside] um out of $bay" }
    }
    judge [expr {$counted > 0 && ![llength $strays]}] bays \
        [format "%d named cells, furthest %.1f um out of its bay, %d beyond %.0f um or without a region %s" $counted $furthest \
            [llength $strays] $bay_margin [lrange $strays 0 2]]

    # Pins: stream sides, mid-height, clock at the middle of the north edge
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
    set sides [list west [concat $west_pins $west_side_pins] $west_pin_layer east [concat $east_pins $east_side_pins] $east_pin_layer]
    foreach {side patterns layer} $sides {
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                set name [get_full_name $port]
                set box [pin_box $name]
                if {$box eq {}} {
                    lappend pin_faults "$name has no pin shape"
                    continue
                }
                lassign $box pin_layer x0 y0 x1 y1
                set on_edge [expr {$side eq "west" ? $x0 <= 0.0 : $x1 >= $width}]
                if {!$on_edge || $pin_layer ne $layer} { lappend pin_faults "$name on $pin_layer at x $x0, not on the $side edge on $layer" }
            }
        }
    }
    foreach {side patterns layer} $sides {
        set ys {}
        foreach pattern $patterns { foreach port [get_ports $pattern] { lappend ys [lindex [pin_box [get_full_name $port]] 2] } }
        set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {abs($middle - $height / 2) > 0.1 * $height} { lappend pin_faults [format "%s pins centred at y %.1f" $side $middle] }
    }
    judge [expr {![llength $pin_faults]}] stream_pins "[llength $pin_faults] faults [lrange $pin_faults 0 4]"

    lassign [pin_box clk] clock_layer clock_x0 clock_y0 clock_x1 clock_y1
    set clock_offset [expr {($clock_x0 + $clock_x1) / 2 - $width / 2}]
    judge [expr {$clock_layer eq $clock_pin_layer && $clock_y1 >= $height && abs($clock_offset) <= 0.01 * $width}] clock_pin \
        [format "%s, %.3f um from the middle of the north edge" $clock_layer $clock_offset]

    # The stream's M6 tracks over the macros carry no supply strap.
    set band {}
    foreach pattern [concat $west_pins $west_side_pins] {
        foreach port [get_ports $pattern] { lappend band [lindex [pin_box [get_full_name $port]] 2] }
    }
    set band_low [expr {round([tcl::mathfunc::min {*}$band] * [$block getDbUnitsPerMicron])}]
    set band_high [expr {round([tcl::mathfunc::max {*}$band] * [$block getDbUnitsPerMicron])}]
    set macro_east 0
    foreach {name box} $macros { if {![string match u_tile* $name]} { set macro_east [expr {max($macro_east, [lindex $box 2])}] } }
    set crossing 0
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $west_pin_layer} continue
                if {[$shape xMin] < $macro_east && [$shape yMin] <= $band_high && [$shape yMax] >= $band_low} { incr crossing }
            }
        }
    }
    judge [expr {!$crossing}] stream_tracks "$crossing supply shapes on $west_pin_layer across the stream pins' band over the macros"

    # Macro supplies: every macro has vias of both supply nets on its pin layer
    set macro_layers {}
    foreach {name box} $macros {
        set master [[$block findInst $name] getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "POWER"} continue
            foreach mpin [$mterm getMPins] { foreach geometry [$mpin getGeometry] { dict set macro_layers $name [[$geometry getTechLayer] getName] } }
        }
    }
    set unfed {}
    foreach supply {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                lappend vias [[$via getBottomLayer] getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
        foreach {name box} $macros {
            lassign $box x0 y0 x1 y1
            set layer [dict get $macro_layers $name]
            set found 0
            foreach {bottom x y} $vias {
                if {$bottom eq $layer && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr found }
            }
            if {!$found} { lappend unfed "$name $supply" }
        }
    }
    judge [expr {![llength $unfed]}] macro_supplies "[llength $unfed] macro supplies without a via to the grid [lrange $unfed 0 4]"
}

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

# Scan chains of a top, traced from each scan output back to its input
# through the stitched layout and the tile's netlist: as many as the settings
# give, the longest at most 10% over the shortest
if {[info exists hard_blocks]} {
    ord::clear
    set missing [lmap file [list $stitched_def $tile_netlist] { if {[file exists $file]} continue; set file }]
    if {[llength $missing]} {
        judge 0 scan_chains "no [join $missing { or }]"
    } else {
        load $stitched_def
        close [file tempfile netlist /tmp/check_floorplan_chains.v]
        write_verilog $netlist
        set traced [catch {exec python3 scripts/scan_chain_trace.py $netlist $tile_netlist 2>@1} text]
        file delete $netlist
        set lengths [lmap {- chain flops inversions} [regexp -all -inline -line {^chain (\d+) flops (\d+) inversions (\d+)$} $text] {
            set flops
        }]
        if {$traced || [llength $lengths] != $scan_chains} {
            judge 0 scan_chains "[llength $lengths] of $scan_chains chains traced in [file tail $stitched_def]: [string range [string trim $text] 0 200]"
        } else {
            set shortest [tcl::mathfunc::min {*}$lengths]
            set longest [tcl::mathfunc::max {*}$lengths]
            judge [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan_chains \
                [format "%d chains of %s flops in %s, the longest %.2f%% over the shortest, limit 10%%" $scan_chains \
                    [join $lengths {, }] [file tail $stitched_def] [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
