# Final database of a metal ECO from its spliced DEF: checks, hand-off files,
# timing on extracted wires and the table of the spares used

source flow/common.tcl
source flow/backend.tcl

set build $::env(LEVEL_BUILD)
file mkdir $build/reports
source $::env(ECO_EDITS)

# The spliced DEF becomes the database in a session of its own, since a
# session that has read a DEF cannot read the database back. Its design
# rules are checked there, since a marker sends the stage round again.
if {$::env(ECO_FINAL_STEP) eq "database"} {
    read_lef $tech_lef
    foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
    foreach lef [macro_lef_files] { read_lef $lef }
    read_def $build/6_final.def
    drt::check_drc -output_file $build/reports/final_drc.rpt
    save_stage 6_final
    exit
}

set ::clock_tree_built 1
read_scenes 6_final
set block [ord::get_db_block]

# Checks
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]
write_verilog -remove_cells $physical_cells $build/6_final.v

# Parasitics, constraints and delays
# The parasitics come from flow/eco_extract.tcl. The layout tool's own
# extraction read 7 to 11% more capacitance on the ECO's nets than sign-off's
# and put its slack 36 ps under sign-off's on the same DEF.
read_spef $build/6_final.spef
foreach mode $modes {
    write_sdc -mode $mode $build/6_final_$mode.sdc
}
foreach corner $scene_corners {
    write_sdf -scene shift_$corner $build/6_final_shift_$corner.sdf
}

# Reports, as the release's final stage writes them
report_scenes $build/reports/final.txt
foreach mode $modes {
    foreach corner $scene_corners {
        report_checks -path_delay min_max -scenes ${mode}_$corner -group_path_count 5 -fields {slew cap fanout} \
            -digits 1 > $build/reports/final_${mode}_$corner.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_tile_clock $build/reports/final_clock.txt
set markers [regexp -all -line {^\s*violation type} [read [open $build/reports/final_drc.rpt]]]
set final [open $build/reports/final.txt a]
puts $final "drc_markers $markers"
puts $final "antenna_violations $antennas"
close $final
report_design_area >> $build/reports/final.txt

# The ECO's paths: through each spare output it drives and into each
# register pin it moved
proc worst_slack_through {pins kind} {
    global modes scene_corners
    set worst 1e9
    foreach mode $modes {
        foreach corner $scene_corners {
            foreach path [find_timing_paths -through $pins -path_delay $kind -scenes ${mode}_$corner \
                -group_path_count 1 -sort_by_slack] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}

set spare_outputs {}
set eco_pins {}
foreach edit $eco_edits {
    lassign $edit inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[string match spare_* $inst_name]} {
        if {[$iterm isOutputSignal] && ![string match *tiehi $inst_name]} { dict set spare_outputs $inst_name [get_pins $inst_name/$pin] }
    } else {
        lappend eco_pins [get_pins $inst_name/$pin]
    }
}
set eco_pins [concat $eco_pins [dict values $spare_outputs]]
if {![llength $eco_pins]} { error "eco_final: the edits touch no register or spare output" }
set out [open $build/reports/eco_final_paths.txt w]
close $out
foreach mode $modes {
    foreach corner $scene_corners {
        report_checks -through $eco_pins -path_delay min_max -scenes ${mode}_$corner -group_path_count 3 \
            -fields {slew cap fanout} -digits 1 >> $build/reports/eco_final_paths.txt
    }
}

# Table of the spares used
set table [open $build/spares_used.txt w]
puts $table [format "# %-22s %-6s %-8s %-10s %12s %14s %13s" instance island kind function distance_um setup_slack_ps hold_slack_ps]
set worst_setup 1e9
set worst_hold 1e9
foreach row $eco_spares {
    lassign $row inst_name island kind use distance
    set pin [dict get $spare_outputs $inst_name]
    set setup [worst_slack_through $pin max]
    set hold [worst_slack_through $pin min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $table [format "%-24s %-6s %-8s %-10s %12.2f %14.1f %13.1f" $inst_name $island $kind $use $distance $setup $hold]
}
close $table
# Latest arrival of each release net that the spares read, at the slow
# corner, for the next mapping when the ECO's paths miss
set arrivals [open $build/reports/eco_arrivals.txt w]
set listed {}
foreach edit $eco_edits {
    lassign $edit inst_name pin net_name
    if {![string match spare_* $inst_name] || $net_name in $eco_new_nets || $net_name in $listed} continue
    lappend listed $net_name
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
        puts $arrivals [format "%s %.1f" $net_name $arrival]
    }
}
close $arrivals

set setup [worst_slack_through $eco_pins max]
set hold [worst_slack_through $eco_pins min]
set summary [open $build/reports/eco_final.txt w]
puts $summary [format "eco_paths setup_ps %.1f hold_ps %.1f" $setup $hold]
puts $summary "spares_used [llength $eco_spares]"
puts $summary "drc_markers $markers"
close $summary
# The new loads on release nets can slow paths that the ECO does not own,
# so the whole design is held to the same bar.
set design_setup 1e9
set design_hold 1e9
foreach mode $modes {
    foreach corner $scene_corners {
        set design_setup [expr {min($design_setup, [worst_slack -max -scene ${mode}_$corner])}]
        set design_hold [expr {min($design_hold, [worst_slack -min -scene ${mode}_$corner])}]
    }
}
set summary [open $build/reports/eco_final.txt a]
puts $summary [format "design setup_ps %.1f hold_ps %.1f" $design_setup $design_hold]
close $summary
# The spares are the kit's smallest drives, so their wires are held to the
# slew and capacitance limits here as sign-off holds them.
set electrical [regexp -all {\(VIOLATED\)} [read [open $build/reports/final_electrical.txt]]]
set summary [open $build/reports/eco_final.txt a]
puts $summary "electrical_violations $electrical"
close $summary
if {$setup < 0 || $hold < 0} { error "eco_final: the ECO's paths miss on extracted wires (setup $setup ps, hold $hold ps)" }
if {$electrical} {
    error "eco_final: $electrical slew or capacitance limits miss on extracted wires (reports/final_electrical.txt)"
}
if {$design_setup < 0 || $design_hold < 0} {
    error "eco_final: the design's paths miss on extracted wires (setup $design_setup ps, hold $design_hold ps)"
}
if {$markers} { error "eco_final: $markers DRC markers on the final layout (reports/final_drc.rpt)" }
