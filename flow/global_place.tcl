# Global placement, port buffers and electrical repair

source flow/common.tcl

read_stage 2_3_power
read_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design

save_stage 3_1_global_place
