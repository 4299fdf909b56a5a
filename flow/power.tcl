# Power grid: rails under every row, straps above them, supply pins on the top straps

source flow/common.tcl

read_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {![info exists hard_blocks]} {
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
} else {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

    # Straps of a set sit at offset + k * pitch; offset_for centres the gap
    # between two sets on a point.
    proc offset_for {centre width spacing pitch} {
        set set_width [expr {2 * $width + $spacing}]
        expr {fmod($centre - $set_width - ($pitch - $set_width) / 2.0 + 100 * $pitch, $pitch)}
    }

    # M7 straps keep clear of the clock pin at the middle of the north edge.
    lassign $mesh_straps m6 m6_width m6_spacing m6_pitch m7 m7_width m7_spacing m7_pitch
    set clock_box [[$block findBTerm clk] getBBox]
    set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    set m7_offset [offset_for $clock_x $m7_width $m7_spacing $m7_pitch]

    # M6 straps leave a gap at mid-height, and the stream's tracks over the
    # macros are kept free by an obstruction that lasts while the grid is made.
    set west_ys {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMin] == [$die xMin] && [$bterm getSigType] eq "SIGNAL"} {
            lappend west_ys [um [$box yMin]] [um [$box yMax]]
        }
    }
    set band_low [expr {[tcl::mathfunc::min {*}$west_ys] - 1.0}]
    set band_high [expr {[tcl::mathfunc::max {*}$west_ys] + 1.0}]
    set m6_offset [offset_for [expr {($band_low + $band_high) / 2}] $m6_width $m6_spacing $m6_pitch]
    set macro_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
        }
    }
    set stream_tracks [create_obstruction -layer $m6 -region [list 0 $band_low [um $macro_east] $band_high]]

    define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
    foreach layer $rail_layers {
        add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
    }
    lassign $lift_strap m5 m5_width m5_spacing m5_pitch
    add_pdn_stripe -grid core -layer $m5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
    add_pdn_stripe -grid core -layer $m6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid core -layer $m7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
    add_pdn_connect -grid core -layers [lrange $rail_layers 0 1]
    add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $m5]
    add_pdn_connect -grid core -layers [list $m5 $m6]
    # The kit's default via array between M6 and M7 breaks the V6 spacing rule.
    add_pdn_connect -grid core -layers [list $m6 $m7] -cut_pitch $mesh_cut_pitch

    # SRAMs: M5 straps across their M4 stripes, joined to the M6 mesh
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -grid_over_boundary
    add_pdn_stripe -grid sram -layer $m5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
    add_pdn_connect -grid sram -layers [list M4 $m5]
    add_pdn_connect -grid sram -layers [list $m5 $m6]

    # Tiles: their M5 straps, which are their supply pins, joined from M6
    define_pdn_grid -name tile -voltage_domains CORE -macro -cells $hard_blocks -grid_over_boundary
    add_pdn_connect -grid tile -layers [list $m5 $m6]
    pdngen

    odb::dbObstruction_destroy $stream_tracks

    # Supply pins on the M7 straps alone
    foreach supply {VDD VSS} {
        foreach bpin [[$block findBTerm $supply] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $strap_layer} { odb::dbBox_destroy $box }
            }
        }
    }
}

save_stage 2_3_power
