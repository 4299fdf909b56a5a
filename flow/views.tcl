# Abstract of a hardened level: its LEF, and its Liberty at one corner a session

source flow/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# One corner a session, because with several loaded every view takes the slow
# corner's clock-to-output.
read_stage $stage $corner

# Constraints for the model
# The copy leaves out the drivers, derates and case analysis of the level's
# own SDC. A driver on clk would go into every arc of the model. Without case
# analysis one view holds the arcs of both modes. The derates come back for
# the setup and hold arcs alone (below).
proc inline_sdc {file} {
    set text ""
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            append text [inline_sdc $inner]
        } else {
            append text $line \n
        }
    }
    return $text
}

set view_sdc $build/views/$corner.sdc
file mkdir $build/views
set source_text [string map [list "\\\n" " "] [inline_sdc constraints/$level/[lindex $modes 0].sdc]]
set dropped {set_driving_cell 0 set_timing_derate 0 set_case_analysis 0}
set derates {}
set copy [open $view_sdc w]
foreach line [split $source_text \n] {
    set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
    if {[dict exists $dropped $command]} {
        dict incr dropped $command
        if {$command eq "set_timing_derate"} { lappend derates $line }
        continue
    }
    puts $copy $line
}
close $copy
if {[dict get $dropped set_driving_cell] == 0 || [dict get $dropped set_timing_derate] == 0} {
    error "no set_driving_cell or set_timing_derate line found in the $level constraints, so the copy can't be trusted"
}

read_sdc $view_sdc
source $rc_tcl

# Wires: extracted on a routed level, estimated on a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The timer sees extracted wires only once they are read back as SPEF.
    write_spef $build/views/$corner.spef
    read_spef $build/views/$corner.spef
} else {
    estimate_parasitics -placement
}

# Two models of the corner, spliced into one view. The delay arcs come
# without derates, since the parent derates them as its own cells, which is
# how flat timing treats the level's cells. The setup and hold arcs come with
# the level's own derates, late on the data inside and early on the capture
# tree for setup, the reverse for hold, as flat timing takes them; a single
# derate on a check arc at the parent can't do that, as it scales the data
# and the tree's credit alike.
set delay_view $build/views/${corner}_delays.lib
set check_view $build/views/${corner}_checks.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $delay_view
foreach line $derates { eval $line }
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $check_view
exec python3 flow/splice_view.py $delay_view $check_view $build/${design_top}_$corner.lib

if {$corner ne "SS"} { exit }

# LEF, written once with the slow corner
set lef $build/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Each pin of the LEF must keep its layer and box from the layout, and each
# east pin must sit at its west partner's y.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_pins {}
set pin ""
foreach line [split [read [open $lef]] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin ne "" && [regexp {^\s*LAYER\s+(\w+)} $line -> layer]} continue
    if {$pin ne "" && ![dict exists $lef_pins $pin] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        dict set lef_pins $pin [list $layer $x0 $y0 $x1 $y1]
    }
}

set faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $lef_pins $name]} {
        lappend faults "$name missing"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
    lassign [dict get $lef_pins $name] layer x0 y0 x1 y1
    lassign $placed placed_layer px0 py0 px1 py1
    if {$layer ne $placed_layer || abs($x0 - $px0) > 0.0005 || abs($y0 - $py0) > 0.0005 || abs($x1 - $px1) > 0.0005 || abs($y1 - $py1) > 0.0005} {
        lappend faults "$name at {[dict get $lef_pins $name]}, placed at {$placed}"
    }
}
foreach {name box} $lef_pins {
    if {![string match west_* $name]} continue
    set partner [string map {west_scan_in east_scan_out west_ east_} $name]
    if {![dict exists $lef_pins $partner]} {
        lappend faults "$name has no $partner"
    } elseif {abs([lindex $box 2] - [lindex [dict get $lef_pins $partner] 2]) > 0.0005} {
        lappend faults "$name at y [lindex $box 2], $partner at y [lindex [dict get $lef_pins $partner] 2]"
    }
}

set report [open $build/reports/views_pins.txt w]
puts $report "lef_pins [dict size $lef_pins]"
puts $report "faults [llength $faults]"
foreach fault $faults { puts $report $fault }
close $report
if {[llength $faults]} {
    file delete $lef
    error "LEF pins differ from the layout: [lrange $faults 0 4]"
}
