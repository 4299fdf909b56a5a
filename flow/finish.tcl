# Fill, final checks, the final database and its hand-off files, and timing on
# extracted wires

source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
read_scenes 5_2_route

# Fill
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Final checks
drt::check_drc -output_file $build/reports/final_drc.rpt
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]

# Database, DEF and netlist go out before extraction, which drops the
# router's patches.
save_stage 6_final 1
write_verilog -remove_cells $physical_cells $build/6_final.v

# Parasitics, constraints and delays
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
foreach mode $modes {
    write_sdc -mode $mode $build/6_final_$mode.sdc
}
foreach corner $scene_corners {
    write_sdf -scene shift_$corner $build/6_final_shift_$corner.sdf
}

# Reports
report_scenes $build/reports/final.txt
foreach mode $modes {
    foreach corner $scene_corners {
        report_checks -path_delay min_max -scenes ${mode}_$corner -group_path_count 5 -fields {slew cap fanout} \
            -digits 1 > $build/reports/final_${mode}_$corner.txt
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
if {[info exists hard_blocks]} { report_tile_clock $build/reports/final_clock.txt }
if {[info exists port_clock_ports]} { report_port_clocks $build/reports/final_port_clock.txt }
set markers [regexp -all -line {^\s*violation type} [read [open $build/reports/final_drc.rpt]]]
set report [open $build/reports/final.txt a]
puts $report "drc_markers $markers"
puts $report "antenna_violations $antennas"
close $report
report_design_area >> $build/reports/final.txt
