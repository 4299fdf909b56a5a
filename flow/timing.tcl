# Timing of a placed level in each mode at the slow corner, on estimated wires

source flow/common.tcl

set summary [open $build/reports/timing_placed.txt w]
foreach mode $modes {
    read_stage 3_2_detail_place
    read_mode $mode
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $build/reports/timing_placed_$mode.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $build/reports/electrical_placed_$mode.txt
    puts $summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $mode \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    ord::clear
}
close $summary

# Area of the placed cells, taps and port buffers included
read_stage 3_2_detail_place
report_design_area >> $build/reports/timing_placed.txt
