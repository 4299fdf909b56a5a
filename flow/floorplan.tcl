# Floorplan: outline from the netlist's area, rows, tracks, pins and taps

source flow/common.tcl

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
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
    set name [$master getName]
    if {[regexp {^(.*)_(R|L|SL)$} $name -> base vt] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline
# The width steps by both the site and the M5 pitch (0.432 um) and the height by
# both the row and the M4 pitch (2.16 um), so pins and straps keep to tracks.
set width_step [expr {9 * [dict get $track_pitch M5]}]
set height_step [expr {8 * $row_height}]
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

save_stage 2_1_floorplan
