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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
pad_port_inputs
repair_scan_enable
detailed_placement
global_route -end_incremental -verbose

estimate_parasitics -global_routing
report_scenes $build/reports/global_route.txt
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
save_stage 5_2_route
