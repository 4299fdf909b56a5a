# Clock tree, then setup repair at the slow corner and hold repair at both,
# in both modes, with the port budgets taken at the tree's mean arrival

source flow/common.tcl
source flow/backend.tcl

read_scenes 3_3_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Constraints again, now with the tree
set ::clock_tree_built 1
foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }

estimate_parasitics -placement
report_scenes $build/reports/cts_built.txt
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes $build/reports/cts_repaired.txt
report_clock_skew > $build/reports/cts_skew.txt

save_stage 4_1_cts 1
