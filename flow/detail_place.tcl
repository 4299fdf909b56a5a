# Legal placement, setup repair on the placement and detailed improvement

source flow/common.tcl

read_stage 3_1_spares
read_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_placement

# Once legal, a long-wire stage's flops stay where their box put them. Repair
# moves cells along late paths, and a stage slid toward its far end lengthens
# the wire before it: one flop of forward_2 went 27 um east of its box so.
if {[info exists pipe_stages]} {
    set block [ord::get_db_block]
    set stage_units [concat {*}[lmap {name stage} $pipe_stages { lindex $stage 2 }]]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp {^(u_\w+)\.} [$inst getName] -> unit] && $unit in $stage_units} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    if {!$held} { error "no long-wire stage cells found to hold" }
    puts "long-wire stages: $held cells held in place"
}

# Registers that must stay in their bay, each pattern matching at least one
if {[info exists held_registers]} {
    set block [ord::get_db_block]
    foreach pattern $held_registers {
        set held 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                $inst setPlacementStatus FIRM
                incr held
            }
        }
        if {!$held} { error "no register matches $pattern to hold" }
        puts "held in place: $held cells of $pattern"
    }
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 3_2_detail_place 1
