# Power grid: rails on M1 and M2 under every row, VDD and VSS straps on M5 as the supply pins

source flow/common.tcl

read_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps leave a gap centred on the clock pin, which sits on the same layer
# at the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set pair_centre [expr {($strap_pitch + 2 * $strap_width + $strap_spacing) / 2}]
set strap_offset [expr {fmod($clock_x - $pair_centre + 10 * $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [lrange $rail_layers 0 1]
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]
pdngen

# The rails end on the die edge, where pdngen makes pins of their ends. The
# supply pins are the straps alone, so those rail pins go.
foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} { odb::dbBox_destroy $box }
        }
    }
}

save_stage 2_3_power
