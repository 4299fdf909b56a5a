# Scan chains stitched by location on the placed level, then legalized

source flow/common.tcl

read_stage 3_2_detail_place
read_mode func
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan flops with their centres, south to north
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
        lappend flops [list {*}[centre $inst] $inst]
    }
    lsort -integer -index 1 [lsort -integer -index 0 $flops]
}

# Bands and serpentine order
# Chain i takes the i-th quarter of the flops from the south. Inside its band a
# chain runs in columns from west to east, up one column and down the next.
proc serpentine {flops chains width} {
    set column_width [expr {round($width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set flop_count [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $flop_count / $chains}]
        set last [expr {($chain + 1) * $flop_count / $chains - 1}]
        set columns {}
        foreach flop [lrange $flops $first $last] {
            dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
        }
        set order {}
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set members [lsort -integer -index 1 [dict get $columns $column]]
            if {!$upward} { set members [lreverse $members] }
            lappend order {*}[lmap flop $members { lindex $flop 2 }]
            set upward [expr {!$upward}]
        }
        lappend orders $order
    }
    return $orders
}

# Stitching
# SDFH drives QN only, so each flop shifts in the complement of the one before
# it. The scan shift test allows for that inversion.
proc stitch {previous order} {
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} { error "[$flop getName] has an unconnected QN" }
    }
    return $previous
}

set scan_enable_net [port_net $scan_enable_port]
set die [$block getDieArea]
set report [open $build/reports/scan_chains.txt w]
set lengths {}

if {![info exists hard_blocks]} {
    # The scan pins sit at the south end of both edges.
    set flops [scan_flops]
    set flop_count [llength $flops]
    set chains [serpentine $flops $scan_chains $scan_column_width]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order [lindex $chains $chain]
        set in_port ${scan_in_port}\[$chain\]
        set out_port ${scan_out_port}\[$chain\]

        # Scan input buffer beside the west pin
        set in_net [port_net $in_port]
        set in_box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
        set in_buffer [new_cell $buffer_cell scan_in_buffer_$chain [$die xMin] [$in_box yMin]]
        set first_net [odb::dbNet_create $block scan_in_$chain]
        [$in_buffer findITerm A] connect $in_net
        [$in_buffer findITerm Y] connect $first_net

        set previous [stitch $first_net $order]

        # Lockup latch beside the last flop
        # It opens on the falling edge, so the next chain's first flop sees the
        # last bit held for half a cycle after our rising edge.
        lassign [centre [lindex $order end]] last_x last_y
        set latch [new_cell $lockup_latch scan_lockup_$chain $last_x $last_y]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [port_net clk]
        set latch_net [odb::dbNet_create $block scan_lockup_q_$chain]
        [$latch findITerm Q] connect $latch_net

        # Scan output gate
        # The chain's end is let out only while scan enable is high. In functional
        # mode the output then stays low, as in the RTL, and carries no path from a
        # latch opened at the falling edge to the next tile.
        set out_net [port_net $out_port]
        set out_driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
        }
        if {$out_driver eq ""} { error "$out_port has no driver" }
        set out_x [expr {[$die xMax] - [[$out_driver getMaster] getWidth]}]
        set out_y [lindex [centre $out_driver] 1]
        set gate [new_cell $scan_out_gate scan_out_gate_$chain [expr {$out_x - 2 * [[$out_driver getMaster] getWidth]}] $out_y]
        [$gate findITerm A] connect $latch_net
        [$gate findITerm B] connect $scan_enable_net
        set gate_net [odb::dbNet_create $block scan_out_$chain]
        [$gate findITerm Y] connect $gate_net

        # The port buffer that synthesis left on the tied-off output now takes the
        # gate, and the tie cell goes once nothing else reads it.
        set buffer_input [$out_driver findITerm A]
        set tied [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $gate_net
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }

        puts $report "chain $chain $in_port $out_port flops [llength $order]"
        foreach flop $order { puts $report "  [$flop getName]" }
        lappend lengths [llength $order]
    }
} else {
    # Tiles in chain order, which is their names' order. The top's flops west
    # of the array's middle start the chains and those east of it end them.
    set tiles {}
    set array_x0 [$die xMax]
    set array_x1 [$die xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} continue
        lappend tiles [list [$inst getName] $inst]
        set array_x0 [expr {min($array_x0, [[$inst getBBox] xMin])}]
        set array_x1 [expr {max($array_x1, [[$inst getBBox] xMax])}]
    }
    set tiles [lmap tile [lsort -dictionary -index 0 $tiles] { lindex $tile 1 }]
    set first_tile [lindex $tiles 0]
    set last_tile [lindex $tiles end]
    set middle [expr {($array_x0 + $array_x1) / 2}]
    set west_flops {}
    set east_flops {}
    foreach flop [scan_flops] {
        if {[lindex $flop 0] < $middle} { lappend west_flops $flop } else { lappend east_flops $flop }
    }
    set flop_count [expr {[llength $west_flops] + [llength $east_flops]}]
    set west_chains [serpentine $west_flops $scan_chains $scan_column_width]
    set east_chains [serpentine $east_flops $scan_chains $scan_column_width]

    # Chain lengths inside a tile, from the tile's own stitch
    set tile_lengths {}
    set tile_report [open $tile_views/reports/scan_chains.txt]
    foreach line [split [read $tile_report] \n] {
        if {[regexp {^chain (\d+) .* flops (\d+)$} $line -> chain length]} { dict set tile_lengths $chain $length }
    }
    close $tile_report
    if {[dict size $tile_lengths] != $scan_chains} { error "the tile's report gives [dict size $tile_lengths] chains" }

    # Scan enable as it reaches tile 0, and its inverse for the entry selects
    set enable_pin [$first_tile findITerm $tile_scan_enable]
    set local_enable [$enable_pin getNet]
    set enable_box [$enable_pin getBBox]
    set inverter [new_cell $scan_entry_inverter scan_entry_enable_n \
        [expr {[$enable_box xMin] - round($lockup_offset * $dbu)}] [$enable_box yMin]]
    [$inverter findITerm A] connect $local_enable
    set local_enable_n [odb::dbNet_create $block scan_entry_enable_n_out]
    [$inverter findITerm Y] connect $local_enable_n

    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set west_order [lindex $west_chains $chain]
        set east_order [lindex $east_chains $chain]
        set in_pin [$first_tile findITerm ${tile_scan_in}\[$chain\]]
        set out_pin [$last_tile findITerm ${tile_scan_out}\[$chain\]]

        # West bay
        # The RTL's gate of the scan input with the scan enable, which fed
        # tile 0, now starts the chain.
        set first_net [$in_pin getNet]
        if {$first_net eq "NULL" || [[$block findBTerm ${scan_in_port}\[$chain\]] getNet] eq $first_net} {
            error "${scan_in_port}\[$chain\] reaches tile 0 without its gate"
        }
        $in_pin disconnect
        set previous [stitch $first_net $west_order]

        # Lockup latch beside tile 0's chain pin
        # It opens on the falling edge, so tile 0's first flop, whose clock
        # comes later through the tile's own tree, sees the bit held for half
        # a cycle.
        set pin_box [$in_pin getBBox]
        set latch [new_cell $lockup_latch scan_lockup_$chain \
            [expr {[$pin_box xMin] - round($lockup_offset * $dbu)}] [$pin_box yMin]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [port_net clk]
        set latch_net [odb::dbNet_create $block scan_lockup_q_$chain]
        [$latch findITerm Q] connect $latch_net

        # Scan entry select
        # The RTL feeds tile 0 the scan input gated by the scan enable, so
        # outside shift the tile keeps that low input, and the top's chain
        # reaches it only under scan enable.
        set select [new_cell $scan_entry_select scan_entry_$chain \
            [expr {[$pin_box xMin] - round($lockup_offset * $dbu)}] [$pin_box yMin]]
        [$select findITerm A1] connect $latch_net
        [$select findITerm A2] connect $local_enable
        [$select findITerm B1] connect $first_net
        [$select findITerm B2] connect $local_enable_n
        set select_net [odb::dbNet_create $block scan_entry_out_$chain]
        [$select findITerm Y] connect $select_net
        $in_pin connect $select_net

        # East bay, from tile 7's chain pin, which leaves through the tile's
        # own lockup latch
        set tile_net [$out_pin getNet]
        if {$tile_net eq "NULL"} {
            set tile_net [odb::dbNet_create $block scan_tile_out_$chain]
            $out_pin connect $tile_net
        }
        set previous [stitch $tile_net $east_order]

        # The port buffer that synthesis left on the tied-off output now takes
        # the last flop, and the tie cell goes once nothing else reads it.
        set out_net [port_net ${scan_out_port}\[$chain\]]
        set out_driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
        }
        if {$out_driver eq ""} { error "${scan_out_port}\[$chain\] has no driver" }
        set buffer_input [$out_driver findITerm A]
        set tied [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }

        set tile_flops [expr {[llength $tiles] * [dict get $tile_lengths $chain]}]
        set length [expr {[llength $west_order] + $tile_flops + [llength $east_order]}]
        puts $report [format "chain %d %s\[%d\] %s\[%d\] flops %d west %d tiles %d east %d" $chain \
            $scan_in_port $chain $scan_out_port $chain $length [llength $west_order] $tile_flops [llength $east_order]]
        foreach flop $west_order { puts $report "  [$flop getName]" }
        puts $report "  scan_lockup_$chain"
        foreach tile $tiles { puts $report "  [$tile getName] [dict get $tile_lengths $chain]" }
        foreach flop $east_order { puts $report "  [$flop getName]" }
        lappend lengths $length
    }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $flop_count flops of the level in $scan_chains chains of $shortest to $longest"
if {$longest > 1.1 * $shortest} { error "chains of $shortest to $longest flops are out of balance" }

# Legalize and repair the new loads
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies of the chain buffers, latches and gates
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 3_3_scan_stitch 1
