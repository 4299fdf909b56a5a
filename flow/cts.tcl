# Clock tree, then setup repair at the slow corner and hold repair at both,
# in both modes, with the port budgets taken at the tree's mean arrival

source flow/common.tcl
source flow/backend.tcl

read_scenes 3_3_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins
# The tree builder would put the SRAMs and the tiles on one macro tree of
# their own, clocking the SRAMs well before their registers. Both come off
# the clock here: the SRAMs join the register tree once it stands, and the
# tiles get a trunk of their own.
if {[info exists hard_blocks]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_port_net [[$block findBTerm clk] getNet]
    set sram_clock_pins {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $sram_masters} {
            # Each SRAM's clock comes through its own gate, which leaves the
            # tree here and joins it with the SRAM below.
            set pin [$inst findITerm $sram_clock_pin]
            set gate ""
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "cts: [$inst getName] is not clocked through a clock gate"
            }
            [$gate findITerm CLK] disconnect
            lappend sram_clock_pins [list $pin $gate]
        } elseif {$master in $hard_blocks} {
            lappend tiles [list [[$inst getBBox] xMin] $inst]
            [$inst findITerm clk] disconnect
        }
    }
    set tiles [lmap tile [lsort -integer -index 0 $tiles] { lindex $tile 1 }]
}

set slew_aim [expr {[info exists clock_max_slew] ? [list -max_slew $clock_max_slew] : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$slew_aim

if {[info exists hard_blocks]} {
    proc new_cell {master name x y} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }

    # A net takes its driver's name with a suffix, since a netlist can't give
    # a wire and an instance one name.
    proc clock_net {driver} {
        set net [odb::dbNet_create [ord::get_db_block] ${driver}_clock]
        $net setSigType CLOCK
        return $net
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    # A clock net is free-running when buffers alone lie between it and the
    # port.
    proc free_running {net} {
        while {![$net getBTermCount]} {
            set iterm [driver $net]
            if {$iterm eq ""} { return 0 }
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} { return 0 }
            set net [$input getNet]
        }
        return 1
    }

    proc centre {box} {
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # SRAMs on the register tree
    # Each SRAM's clock gate moves beside its clock pin and is fed from the
    # net that feeds the leaf buffer of the nearest freely clocked register.
    # The SRAM then sees the registers' latency plus the gate's delay, which
    # the repair steps' SRAM pin margins absorb. A buffer of its own drives
    # the pin, since the 25 fF pin on a leaf slowed the leaf's edge past the
    # clock slew limit.
    set free_registers {}
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set net [$clock_pin getNet]
        if {$net ne "NULL" && [free_running $net]} { lappend free_registers [list {*}[centre [$inst getBBox]] $net] }
    }
    foreach sram $sram_clock_pins {
        lassign $sram pin gate
        lassign [centre [$pin getBBox]] x y
        set nearest ""
        set best inf
        foreach register $free_registers {
            lassign $register register_x register_y net
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        set leaf [[driver $nearest] getInst]
        set feed [[$leaf findITerm A] getNet]
        set name [[$pin getInst] getName]_clock_buffer
        set buffer [new_cell $sram_clock_buffer [string map {. _} $name] $x $y]
        set gated [$pin getNet]
        $gated setSigType CLOCK
        $pin disconnect
        set net [clock_net [$buffer getName]]
        [$gate findITerm CLK] connect $feed
        $gate setLocation $x $y
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        $pin connect $net
        puts [format "cts: %s/%s beside %s, %.1f um from its register" [[$pin getInst] getName] $sram_clock_pin \
            [$leaf getName] [expr {$best / $dbu}]]
    }

    # Chains by clock leaf
    # Stitched by place alone, a chain steps to another leaf of the tree
    # every few flops, and each such step needs hold cells. Each bay's part of a chain now takes its flops leaf by leaf,
    # the leaves in the order in which the old chain first met them.
    proc chain_segments {file} {
        set segments {}
        set chain -1
        set part west
        foreach line [split [read [open $file]] \n] {
            if {[regexp {^chain (\d+) } $line -> chain]} {
                set part west
            } elseif {[regexp {^  scan_lockup_} $line]} {
                set part tiles
            } elseif {[regexp {^  (\S+)$} $line -> name] && $part ne "tiles"} {
                dict lappend segments $chain,$part $name
            } elseif {[regexp {^  \S+ \d+$} $line]} {
                set part east
            }
        }
        return $segments
    }

    # Buffers that repair put on a chain's wire, up from a scan input to the
    # flop before it
    proc chain_buffers {iterm} {
        set buffers {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set source [driver $net]
            if {$source eq ""} break
            set inst [$source getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
            lappend buffers $inst
            set net [$input getNet]
        }
        return $buffers
    }

    set segments [chain_segments $build/reports/scan_chains.txt]
    set report [open $build/reports/scan_chains_by_leaf.txt w]
    set buffers {}
    set leaf_steps {}
    dict for {key names} $segments {
        lassign [split $key ,] chain part
        set flops [lmap name $names { $block findInst $name }]
        if {$part eq "west"} {
            set sink [[$block findInst scan_lockup_$chain] findITerm D]
        } else {
            set sink [[[driver [[$block findBTerm ${scan_out_port}\[$chain\]] getNet]] getInst] findITerm A]
        }
        set head [[[lindex $flops 0] findITerm SI] getNet]

        set leaves {}
        foreach flop $flops { dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop }
        set order [concat {*}[dict values $leaves]]

        foreach flop [lrange $flops 1 end] { lappend buffers {*}[chain_buffers [$flop findITerm SI]] }
        lappend buffers {*}[chain_buffers $sink]
        foreach flop $flops { [$flop findITerm SI] disconnect }
        $sink disconnect
        set previous $head
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $sink connect $previous
        lappend leaf_steps [expr {[dict size $leaves] - 1}]
        puts $report "chain $chain $part flops [llength $order] leaves [dict size $leaves]"
        foreach flop $order { puts $report "  [$flop getName]" }
    }
    close $report

    # Buffers left driving nothing go, the last of a string first.
    set removed 0
    set buffers [lsort -unique $buffers]
    while {[llength $buffers]} {
        set kept {}
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([$net getITermCount] == 1 && ![$net getBTermCount])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
                incr removed
            } else {
                lappend kept $inst
            }
        }
        if {[llength $kept] == [llength $buffers]} break
        set buffers $kept
    }
    puts "cts: chains restitched by leaf, [tcl::mathfunc::max {*}$leaf_steps] steps between leaves at most in a part, $removed chain buffers removed"

    # Tile trunk
    # A binary tree in the strip above the array, each buffer midway between
    # the two that it drives, so every tile pin sees the same cells and wires.
    # Its root sits by the clock pin as a branch of its own beside the register
    # tree.
    # With two rows of tiles the clock pins face each other across the middle
    # strip: the first level sits midway between a tile and the one above it,
    # and the rest of the trunk runs along the strip.
    set trunk_y [expr {[[[lindex $tiles 0] getBBox] yMax] + round($trunk_clearance * $dbu)}]
    set taps [lmap tile $tiles {
        lassign [centre [[$tile findITerm clk] getBBox]] x y
        list $x $y [$tile findITerm clk]
    }]
    set taps [lsort -integer -index 0 $taps]
    set depth 0
    set trunk_nets {}
    while {[llength $taps] > 1} {
        if {[llength $taps] % 2} { error "the trunk pairs its taps, and got [llength $taps]" }
        set next {}
        foreach {west east} $taps {
            set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
            set y [expr {$tile_rows > 1 ? ([lindex $west 1] + [lindex $east 1]) / 2 : $trunk_y}]
            set name tile_trunk_${depth}_[llength $next]
            set buffer [new_cell $trunk_buffer $name $x $y]
            set net [clock_net $name]
            [$buffer findITerm Y] connect $net
            [lindex $west 2] connect $net
            [lindex $east 2] connect $net
            lappend trunk_nets $net
            lappend next [list $x $y [$buffer findITerm A]]
        }
        set taps $next
        incr depth
    }
    lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] root_x root_y
    set root_y [expr {$root_y - round($trunk_root_offset * $dbu)}]
    set root [new_cell $trunk_buffer tile_trunk_root $root_x $root_y]
    set net [clock_net tile_trunk_root]
    [$root findITerm Y] connect $net
    [lindex $taps 0 2] connect $net
    [$root findITerm A] connect $clock_port_net
    lappend trunk_nets $net

    # Delay cells between the port and the trunk's root, first in line first
    set trunk_delays {}
    proc add_trunk_delay {} {
        global trunk_delays trunk_delay_buffer root root_x root_y clock_port_net trunk_nets
        set head [expr {[llength $trunk_delays] ? [lindex $trunk_delays 0] : $root}]
        set name tile_trunk_delay_[llength $trunk_delays]
        set buffer [new_cell $trunk_delay_buffer $name $root_x $root_y]
        set net [clock_net $name]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        [$buffer findITerm A] connect $clock_port_net
        [$buffer findITerm Y] connect $net
        lappend trunk_nets $net
        set trunk_delays [linsert $trunk_delays 0 $buffer]
    }
    proc drop_trunk_delay {} {
        global trunk_delays root clock_port_net trunk_nets
        set buffer [lindex $trunk_delays 0]
        set trunk_delays [lrange $trunk_delays 1 end]
        set head [expr {[llength $trunk_delays] ? [lindex $trunk_delays 0] : $root}]
        set net [[$buffer findITerm Y] getNet]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $clock_port_net
        set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }

    # Arrivals of the rising edge at the slow corner, late, with the 5% derate
    # taken out again (slow_arrival)
    proc tile_flops_mid {} {
        global tiles
        set sum 0.0
        foreach tile $tiles {
            set pin [get_pins [$tile getName]/clk]
            lassign [tile_tree SS [get_property $pin slew_max_rise]] earliest latest
            set sum [expr {$sum + [slow_arrival $pin] + ($earliest + $latest) / 2}]
        }
        expr {$sum / [llength $tiles]}
    }

    estimate_parasitics -placement
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match u_tile* [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
        lappend registers [slow_arrival $pin]
    }
    set registers_mid [expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2}]

    # Each delay cell goes in while it brings the tiles' flops nearer to the
    # middle of the top's.
    set gap [expr {$registers_mid - [tile_flops_mid]}]
    puts [format "cts: tiles' flops %.1f ps before the top's with no delay cell" $gap]
    while {$gap > 0} {
        add_trunk_delay
        estimate_parasitics -placement
        set next_gap [expr {$registers_mid - [tile_flops_mid]}]
        if {abs($next_gap) >= abs($gap)} {
            drop_trunk_delay
            estimate_parasitics -placement
            break
        }
        set gap $next_gap
    }
    puts [format "cts: %d delay cells, tiles' flops %.1f ps before the top's" [llength $trunk_delays] $gap]

    # The trunk keeps its cells and its wires wide and apart.
    create_ndr -name tile_trunk -width $trunk_ndr -spacing $trunk_ndr
    foreach net $trunk_nets {
        assign_ndr -ndr tile_trunk -net [$net getName]
        set_dont_touch [$net getName]
    }
    foreach inst [$block getInsts] {
        if {[string match tile_trunk_* [$inst getName]]} { set_dont_touch [$inst getName] }
    }
    detailed_placement
}

# Stream port registers
# They move onto branches of their own that meet the mean clock arrival
# (backend.tcl), ahead of the constraints with the tree and of repair.
if {[info exists port_clock_ports]} {
    place_port_clocks { estimate_parasitics -placement }
    detailed_placement
}

# Spare flops stay free until the tree has taken them as sinks.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_sdff [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Constraints again, now with the tree
set ::clock_tree_built 1
foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }
sram_pin_margins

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
if {[info exists hard_blocks]} { report_tile_clock $build/reports/cts_clock.txt }
if {[info exists port_clock_ports]} { report_port_clocks $build/reports/cts_port_clock.txt }

save_stage 4_1_cts 1
