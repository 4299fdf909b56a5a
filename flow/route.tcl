# Global route with repair on its wires, then detailed route on M2 to M5

source flow/common.tcl
source flow/backend.tcl

set ::clock_tree_built 1
read_scenes 4_1_cts
sram_pin_margins
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route
global_route -verbose -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_scenes $build/reports/global_route_first.txt

global_route -start_incremental

# Stream port registers on branches chosen again on the routed wires
if {[info exists port_clock_ports]} {
    place_port_clocks {
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
pad_port_inputs
repair_scan_enable
detailed_placement
global_route -end_incremental -verbose

estimate_parasitics -global_routing
report_scenes $build/reports/global_route.txt
if {[info exists port_clock_ports]} { report_port_clocks $build/reports/global_route_port_clock.txt }
save_stage 5_1_global_route

# Detailed routing only starts from timing near closure, since the router
# cannot make up a miss and takes most of the run.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$route_slack_guard || $hold_slack < -$route_slack_guard} {
    error "global route leaves setup $setup_slack ps and hold $hold_slack ps, beyond the guard of $route_slack_guard ps"
}

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Tile trunk on the routed top
if {[info exists hard_blocks]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/trunk.spef
    read_spef $build/trunk.spef
    set hold_before [tile_output_hold]
    global_route -start_incremental
    set change [balance_tile_trunk]
    detailed_placement
    global_route -end_incremental
    if {$change != 0} {
        detailed_route -output_drc $build/reports/route_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build/trunk.spef
        read_spef $build/trunk.spef
        set tiles [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] getName] in $hard_blocks ? $inst : [continue]}
        }]
        puts [format "route: tiles' flops %.1f ps before the top's once routed again" [trunk_gap $tiles]]

        # The hold repair ran before the change, so paths from the tiles get
        # another round if the change took them under the margin.
        set hold_after [tile_output_hold]
        puts [format "route: hold from the tiles %.1f ps before the change, %.1f ps after" $hold_before $hold_after]
        if {$hold_after < $hold_margin} {
            global_route -start_incremental
            repair_hold
            detailed_placement
            global_route -end_incremental
            detailed_route -output_drc $build/reports/route_drc.rpt \
                -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $build/trunk.spef
            read_spef $build/trunk.spef
            puts [format "route: hold from the tiles %.1f ps after its repair" [tile_output_hold]]
        }
    }
}

# Stream port paths on extracted wires
# The global route's wires read some stream input paths slower than
# extraction and out_ready's paths faster, so its hold repair left input ends
# short of their margin and padded out_ready for hold that it has. Both are
# set right here.
if {[info exists port_clock_ports]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/port_paths.spef
    read_spef $build/port_paths.spef
    global_route -start_incremental
    set changed [trim_port_hold_cells]
    incr changed [pad_port_inputs]
    detailed_placement
    global_route -end_incremental
    if {$changed} {
        detailed_route -output_drc $build/reports/route_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    }
}
save_stage 5_2_route
