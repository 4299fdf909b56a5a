# Floorplan: outline, rows, tracks, macros, pins, keep-outs, bays and taps

source flow/common.tcl

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
if {[llength [info procs macro_lef_files]]} {
    foreach lef [macro_lef_files] { read_lef $lef }
}
read_libraries SS
read_verilog $build/1_synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, with every flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(.*)_(R|L|SL)$} $name -> base vt] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary -decreasing $group]
    }
    return $names
}

proc on_track {value layer} {
    global track_pitch track_offset
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}

# The width steps by both the site and the M5 pitch (0.432 um) and the height by
# both the row and the M4 pitch (2.16 um), so pins and straps keep to tracks.
set width_step [expr {9 * [dict get $track_pitch M5]}]
set height_step [expr {8 * $row_height}]

if {![info exists hard_blocks]} {
    # Outline
    set core_area [expr {$cell_area / $core_utilization}]
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set width [expr {$width_step * round($width / $width_step)}]
    set height [expr {$height_step * round($aspect_ratio * $width / $height_step)}]
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
    source $tracks_tcl

    set report [open $build/reports/floorplan.txt w]
    puts $report [format "cell_area_um2 %.2f" $cell_area]
    puts $report [format "core_um %.3f x %.3f" $width $height]
    puts $report [format "core_area_um2 %.2f" [expr {$width * $height}]]
    puts $report [format "utilization %.4f" [expr {$cell_area / ($width * $height)}]]
    close $report

    # Chain pins
    set west [expand_ports $west_pins]
    set east [expand_ports $east_pins]
    if {[llength $west] != [llength $east]} {
        error "west has [llength $west] chain pins and east [llength $east]"
    }
    set step [expr {($height - 2 * $pin_edge_margin) / ([llength $west] - 1)}]
    set y [expr {$height - $pin_edge_margin}]
    foreach west_pin $west east_pin $east {
        set y [on_track $y $pin_layer]
        place_pin -pin_name $west_pin -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name $east_pin -layer $pin_layer -location [list $width $y] -force_to_die_boundary
        set y [expr {$y - $step}]
    }

    # Clock pin, middle of the north edge
    place_pin -pin_name clk -layer $clock_pin_layer \
        -location [list [on_track [expr {$width / 2}] $clock_pin_layer] $height] -force_to_die_boundary

    # Taps
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
} else {
    proc instance_of {prefix} {
        set macros [lmap inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            $inst getName
        }]
        set found [lsearch -all -inline -glob $macros $prefix*]
        if {[llength $found] != 1} { error "$prefix matches [llength $found] macro instances" }
        return [lindex $found 0]
    }
    proc place_at {name x y orientation} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }

    # Outline
    set point_master [$db findMaster [lindex $sram_masters 0]]
    set sram_width [expr {double([$point_master getWidth]) / $dbu}]
    set sram_height [expr {double([$point_master getHeight]) / $dbu}]
    set height [snap_up [expr {$sram_height + 2 * $sram_halo}] $height_step]

    # Macro columns from the west edge
    set mem0_x 0.0
    set mem1_x [snap_up [expr {$mem0_x + $sram_width + $sram_channel}] $width_step]
    set mem2_x [snap_up [expr {$mem1_x + $sram_width + $sram_gap}] $width_step]
    set label_x [snap_up [expr {$mem2_x + $sram_width + $sram_channel}] $width_step]
    set label_master [[$block findInst [instance_of $label_macro.]] getMaster]
    set label_width [expr {double([$label_master getWidth]) / $dbu}]
    set label_height [expr {double([$label_master getHeight]) / $dbu}]

    # Tile array
    set tiles [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} continue
        $inst getName
    }]]
    set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
    set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
    set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
    set tile_pitch [expr {$tile_width + $tile_channel}]
    set row_tiles [expr {[llength $tiles] / $tile_rows}]
    lassign $row_halo halo_x halo_y
    set array_x0 [snap_up [expr {$label_x + $label_width + $halo_x + $west_logic_width}] $width_step]
    set array_x1 [expr {$array_x0 + $row_tiles * $tile_pitch - $tile_channel}]

    # The 5:1 top takes its width from the slot, the compact one from what
    # lies east of the array.
    if {$tile_rows == 1} {
        set width [expr {$width_step * round($width_ratio * $height / $width_step)}]
    } else {
        set width [snap_up [expr {$array_x1 + $halo_x + $output_bay_width}] $width_step]
    }
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
    source $tracks_tcl

    # Macros
    # A macro's pins lie on M4 tracks when its y is a multiple of the M4 pitch.
    set m4_pitch [dict get $track_pitch M4]

    set sram_y [expr {$m4_pitch * round(($height - $sram_height) / 2 / $m4_pitch)}]
    lassign $point_macros mem0 mem1 mem2
    place_at [instance_of $mem0.] $mem0_x $sram_y MY
    place_at [instance_of $mem1.] $mem1_x $sram_y R0
    place_at [instance_of $mem2.] $mem2_x $sram_y MY

    set label_y [expr {$m4_pitch * round(($height - $label_height) / 2 / $m4_pitch)}]
    place_at [instance_of $label_macro.] $label_x $label_y R0

    # Tiles
    # One row stands at mid-height. Two rows leave a middle strip between
    # them, and the second row runs back west rotated by 180 degrees, so that
    # its chain pins face the first row's across the east end and every clock
    # pin faces the strip. A rotated tile's pins come back on the M4 and M5
    # tracks when its corner sits half a pitch off them. The router drops onto
    # the clock pin from an M6 track, whose via overhung the pin's end into the
    # tile's obstruction until the row moved up to put a track across the
    # pin's middle.
    if {$tile_rows == 1} {
        set tile_y [expr {$height_step * round(($height - $tile_height) / 2 / $height_step)}]
        set row_ys [list $tile_y]
    } else {
        set tile_y [expr {$height_step * round(($height - 2 * $tile_height - $middle_strip) / 2 / $height_step)}]
        set clock_box [[$tile_master findMTerm clk] getBBox]
        set clock_middle [expr {($tile_height * $dbu - ([$clock_box yMin] + [$clock_box yMax]) / 2.0) / $dbu}]
        set m6_pitch [dict get $track_pitch M6]
        set m6_offset [dict get $track_offset M6]
        set upper_y ""
        for {set step 0} {$step < 4} {incr step} {
            set y [expr {$tile_y + $tile_height + $middle_strip + $m4_pitch / 2 + $step * $m4_pitch}]
            set off [expr {fmod($y + $clock_middle - $m6_offset + 100 * $m6_pitch, $m6_pitch)}]
            if {min($off, $m6_pitch - $off) < 0.006} {
                set upper_y $y
                break
            }
        }
        if {$upper_y eq ""} { error "no place for the second row puts an M6 track across its clock pins" }
        set row_ys [list $tile_y $upper_y]
    }
    set m5_pitch [dict get $track_pitch M5]
    set tile_boxes {}
    foreach tile $tiles {
        set index [lsearch -exact $tiles $tile]
        set row [expr {$index / $row_tiles}]
        set column [expr {$index % $row_tiles}]
        if {$row == 0} {
            set x [expr {$array_x0 + $column * $tile_pitch}]
            place_at $tile $x $tile_y R0
        } else {
            set x [expr {$array_x0 + ($row_tiles - 1 - $column) * $tile_pitch + $m5_pitch / 2}]
            place_at $tile $x $upper_y R180
        }
        lappend tile_boxes [list $x [lindex $row_ys $row]]
    }

    # Tile channels
    # Blockages keep cells out, so each east pin meets its neighbour's west pin
    # by a straight M4 wire.
    foreach row_y $row_ys {
        for {set i 1} {$i < $row_tiles} {incr i} {
            set x [expr {$array_x0 + $i * $tile_pitch - $tile_channel}]
            create_blockage -region [list $x $row_y [expr {$x + $tile_channel}] [expr {$row_y + $tile_height}]]
        }
    }

    # Pins
    proc place_column {names layer x y_middle} {
        global track_pitch pin_tracks
        set step [expr {$pin_tracks * [dict get $track_pitch $layer]}]
        set y [on_track [expr {$y_middle + $step * ([llength $names] - 1) / 2.0}] $layer]
        foreach name $names {
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
            set y [expr {$y - $step}]
        }
    }
    set west [concat [expand_ports $west_side_pins] [expand_ports $west_pins]]
    set east [concat [expand_ports $east_side_pins] [expand_ports $east_pins]]
    set middle [expr {$height / 2}]
    set west_step [expr {$pin_tracks * [dict get $track_pitch $west_pin_layer]}]
    set east_step [expr {$pin_tracks * [dict get $track_pitch $east_pin_layer]}]
    # The stream pins are centred on mid-height, and the side pins go above them.
    place_column $west $west_pin_layer 0 [expr {$middle + $west_step * [llength [expand_ports $west_side_pins]] / 2.0}]
    place_column $east $east_pin_layer $width [expr {$middle + $east_step * [llength [expand_ports $east_side_pins]] / 2.0}]
    place_pin -pin_name clk -layer $clock_pin_layer \
        -location [list [on_track [expr {$width / 2}] $clock_pin_layer] $height] -force_to_die_boundary

    # Bays
    # Exclusive regions hold the cells of each bay through global placement.
    # Registers and named cells join by their unit's name. The logic between
    # them joins the group that most of its neighbours belong to, counted in
    # rounds from the cells grouped before each round, so the result does not
    # hang on the order of the cells. Groups that hold registers alone either
    # pass their votes to a bay (register_groups) or vote only for cells that
    # no bay claims (stage_groups, the long-wire stages, which keep the
    # inverters between them). Nets of more than join_fanout pins are passed
    # over, and a cell that no group claims goes to default_group.
    proc make_region {name boxes} {
        global dbu
        set block [ord::get_db_block]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        foreach box $boxes {
            lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
            odb::dbBox_create $region $x0 $y0 $x1 $y1
        }
        odb::dbGroup_create $region $name
    }
    proc join_by_name {group pattern} {
        set joined 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr joined
            }
        }
        return $joined
    }

    proc join_groups {} {
        global join_fanout register_groups stage_groups default_group
        set block [ord::get_db_block]
        set by_name {}
        foreach group [$block getGroups] { dict set by_name [$group getName] $group }

        set pending {}
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            lappend pending $inst
        }

        set use_weak 0
        while {[llength $pending]} {
            set choices {}
            set waiting {}
            foreach inst $pending {
                set votes {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $join_fanout} continue
                    foreach other [$net getITerms] {
                        set group [[$other getInst] getGroup]
                        if {$group eq "NULL"} continue
                        set name [$group getName]
                        if {[dict exists $register_groups $name]} { set name [dict get $register_groups $name] }
                        if {$name in $stage_groups && !$use_weak} continue
                        dict incr votes $name
                    }
                }
                if {[dict size $votes]} {
                    lappend choices $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
                } else {
                    lappend waiting $inst
                }
            }
            foreach {inst name} $choices { [dict get $by_name $name] addInst $inst }
            if {![llength $choices]} {
                if {$use_weak} break
                set use_weak 1
            }
            set pending $waiting
        }
        foreach inst $pending { [dict get $by_name $default_group] addInst $inst }
    }

    set groups {}
    set channel_1_x0 [expr {$mem0_x + $sram_width + $halo_x}]
    set channel_2_x0 [expr {$mem2_x + $sram_width + $halo_x}]
    set west_x0 [expr {$label_x - $halo_x}]
    set west_x1 [expr {$array_x0 - $halo_x}]
    set output_x0 [expr {$width - $output_bay_width}]
    dict set groups channel_1 [make_region channel_1 [list [list $channel_1_x0 0 [expr {$mem1_x - $halo_x}] $height]]]
    dict set groups channel_2 [make_region channel_2 [list [list $channel_2_x0 0 [expr {$label_x - $halo_x}] $height]]]
    if {$tile_rows == 1} {
        set east_x0 [expr {$array_x1 + $halo_x}]
        dict set groups west [make_region west [list [list $west_x0 0 $west_x1 $height]]]
        dict set groups east [make_region east [list [list $east_x0 0 [expr {$east_x0 + $east_bay_width}] $height]]]
    } else {
        # The array ends beside the west bay, so the collector and the refit
        # accumulator take the bay's corner by the last tile.
        set east_x0 [snap_up [expr {$west_x1 - $east_bay_width}] $width_step]
        set middle_y [expr {$height / 2}]
        dict set groups west [make_region west [list [list $west_x0 0 $east_x0 $height] [list $east_x0 0 $west_x1 $middle_y]]]
        dict set groups east [make_region east [list [list $east_x0 $middle_y $west_x1 $height]]]
    }
    dict set groups output [make_region output [list [list $output_x0 0 $width $height]]]

    lassign $pipe_box box_width box_height
    set north_y [expr {[lindex $row_ys end] + $tile_height + $halo_y}]
    set south_y [expr {$tile_y - $halo_y - $box_height}]
    set middle_box_y [expr {$height / 2 - $box_height / 2}]
    foreach {name stage} $pipe_stages {
        lassign $stage strip place units
        set centre [expr {$array_x0 + ($width - $array_x0) * $place}]
        set x0 [expr {$width_step * round(($centre - $box_width / 2) / $width_step)}]
        set y0 [dict get [dict create north $north_y south $south_y middle $middle_box_y] $strip]
        set group [make_region $name [list [list $x0 $y0 [expr {$x0 + $box_width}] [expr {$y0 + $box_height}]]]]
        dict set groups $name $group
        foreach unit $units {
            if {![join_by_name $group "^$unit\\."]} { error "no cells of $unit" }
        }
    }

    foreach {name pattern} $channel_registers {
        if {![join_by_name [dict get $groups $name] $pattern]} { error "no registers match $pattern" }
    }
    foreach {bay units} $bays {
        foreach unit $units {
            if {![join_by_name [dict get $groups $bay] "^$unit\\."]} { error "no cells of $unit" }
        }
    }
    join_groups

    # Taps
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $halo_x -halo_width_y $halo_y

    # Report
    proc group_area {group} {
        global db dbu scan_twins
        set area 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            if {[regexp {^(.*)_(R|L|SL)$} [$master getName] -> base vt] && [dict exists $scan_twins $base]} {
                set master [$db findMaster [dict get $scan_twins $base]_$vt]
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        return $area
    }
    proc row_area_in {region} {
        global dbu
        set area 0.0
        foreach box [$region getBoundaries] {
            foreach row [[ord::get_db_block] getRows] {
                set rows [$row getBBox]
                set dx [expr {min([$rows xMax], [$box xMax]) - max([$rows xMin], [$box xMin])}]
                set dy [expr {min([$rows yMax], [$box yMax]) - max([$rows yMin], [$box yMin])}]
                if {$dx > 0 && $dy > 0} { set area [expr {$area + double($dx) * $dy / $dbu / $dbu}] }
            }
        }
        return $area
    }

    set report [open $build/reports/floorplan.txt w]
    puts $report [format "cell_area_um2 %.2f" $cell_area]
    puts $report [format "die_um %.3f x %.3f" $width $height]
    puts $report [format "core_area_um2 %.2f" [expr {$width * $height}]]
    puts $report [format "array_um %.3f to %.3f, tile rows at y %s" $array_x0 $array_x1 [join [lmap y $row_ys { format %.3f $y }] ", "]]
    puts $report [format "aspect %.3f:1" [expr {$width / $height}]]
    dict for {name group} $groups {
        set rows [row_area_in [$group getRegion]]
        set area [group_area $group]
        puts $report [format "bay %-10s cells %6d  area_um2 %8.1f  rows_um2 %8.1f  utilization %.3f" \
            $name [llength [$group getInsts]] $area $rows [expr {$area / $rows}]]
    }
    close $report
}

save_stage 2_1_floorplan
