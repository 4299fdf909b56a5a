# Legal placement, setup repair on the placement and detailed improvement

source flow/common.tcl

read_stage 3_1_global_place
read_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 3_2_detail_place 1
