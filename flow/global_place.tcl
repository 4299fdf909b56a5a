# Global placement, port buffers and electrical repair

source flow/common.tcl

read_stage 2_3_power
read_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set timing_driven [expr {![info exists place_timing_driven] || $place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $place_density

# The bays' regions have done their work once every cell stands in its bay.
# They are exclusive, so the buffers that repair and the clock tree add, which
# belong to no group, would be pushed out of the bays: the regions go here.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Nets between abutting tiles run from pin to pin, with no room for a cell,
# so repair leaves them alone. The tiles' scan-enable feedthrough was rebuffered
# between tiles once the tile's own buffers got smaller. Where two rows of
# tiles turn, the nets climb from one row to the next and repair may buffer
# them: a net is held only where its pins face each other across a channel.
if {[info exists hard_blocks]} {
    set dbu [$block getDbUnitsPerMicron]
    set held 0
    set turning 0
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [$net getBTermCount]} continue
        set tiles_only 1
        set ys {}
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] getName] ni $hard_blocks} {
                set tiles_only 0
                break
            }
            lappend ys [[$iterm getBBox] yMin]
        }
        if {!$tiles_only} continue
        if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $dbu} {
            incr turning
            continue
        }
        $net setDoNotTouch 1
        incr held
    }
    puts "global_place: $held nets between tiles held, $turning nets between rows left to repair"
}

estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design

save_stage 3_1_global_place
