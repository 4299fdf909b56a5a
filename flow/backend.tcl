# Sessions, reports and repairs shared by the stages from the clock tree on

# Every mode at the slow and the fast corner in one session
proc scene_liberty_files {corner} {
    global pnr_vts
    set files [liberty_files $corner $pnr_vts]
    if {[llength [info procs macro_liberty_files]]} { lappend files {*}[macro_liberty_files $corner] }
    return $files
}

proc read_scenes {stage} {
    global build level modes scene_corners rc_tcl
    read_db $build/$stage.odb
    # A macro with a typical view alone names the same file at every corner.
    set read {}
    foreach corner $scene_corners {
        foreach lib [scene_liberty_files $corner] {
            if {$lib ni $read} { read_liberty $lib }
            lappend read $lib
        }
    }

    # The scenes come before the constraints, so that the port budgets find
    # the mean clock arrival at every corner.
    foreach mode $modes { set_mode $mode }
    foreach mode $modes {
        foreach corner $scene_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [scene_liberty_files $corner]
        }
    }
    foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }
    source $rc_tcl
}

# The SRAM macros' clock pins take a clock uncertainty of their own in the
# repair sessions alone, so that repair keeps the specification's margin at the
# macros' input pins. The constraints and sign-off keep the clock's own.
proc sram_pin_margins {} {
    global modes sram_masters sram_clock_pin sram_pin_uncertainty
    if {![info exists sram_pin_uncertainty]} return
    set pins {}
    foreach master $sram_masters {
        foreach cell [get_cells -filter "ref_name == $master" *] {
            lappend pins [get_pins [get_full_name $cell]/$sram_clock_pin]
        }
    }
    if {![llength $pins]} { error "no SRAM clock pins for the margins" }
    foreach mode $modes {
        set_mode $mode
        set_clock_uncertainty -setup [dict get $sram_pin_uncertainty setup] $pins
        set_clock_uncertainty -hold [dict get $sram_pin_uncertainty hold] $pins
    }
    puts "sram margins: [llength $pins] clock pins, uncertainty $sram_pin_uncertainty"
}

# Worst slacks of every scene, one line each
proc report_scenes {file} {
    global modes scene_corners
    set out [open $file w]
    foreach mode $modes {
        foreach corner $scene_corners {
            set scene ${mode}_$corner
            puts $out [format "%-9s wns_ps %8.1f tns_ps %9.1f hold_ps %7.1f hold_tns_ps %9.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $out
}

# Hold repair with the delay cells alone, then every buffer free again and the
# platform's bars back. Repair stops padding an end once its next cell would
# break setup, so a level with coarse delay cells can name finer ones for a
# second pass.
proc repair_hold {} {
    global hold_buffers hold_trim_buffers hold_margin dont_use_cells
    set passes [list $hold_buffers]
    if {[info exists hold_trim_buffers]} { lappend passes $hold_trim_buffers }
    foreach cells $passes {
        set_dont_use BUF*
        set_dont_use $hold_buffers
        unset_dont_use $cells
        repair_timing -hold -hold_margin $hold_margin
    }
    unset_dont_use BUF*
    set_dont_use $dont_use_cells
    pad_gate_enables
}

# Hold repair leaves the enables of clock gates alone. A gate that takes its
# enable from a port is clocked early in the tree, and its hold slack there
# fell by about 10 ps from the estimated to the extracted wires, as the mean
# clock arrival behind the port budgets moved. Each such enable short of the
# level's own margin gets delay cells, three at most.
proc pad_gate_enables {} {
    global gate_hold_margin hold_buffers
    if {![info exists gate_hold_margin]} return
    set padded 0
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        set pin [get_pins [get_full_name $gate]/ENA]
        for {set cells 0} {$cells < 3 && [get_property $pin slack_min] < $gate_hold_margin} {incr cells} {
            insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins [get_full_name $pin] \
                -buffer_name gate_hold -net_name gate_hold
            incr padded
        }
    }
    puts "gate enables: $padded delay cells"
}

# The west stream's registers take their clock about 36 ps after the arrival
# against which the ports are timed at the fast corner, so their hold rests
# on where they sit in the tree. With hundreds of picoseconds of setup room,
# each such end gets delay cells up to a margin of its own, three at most.
proc pad_port_inputs {} {
    global port_hold_margin port_hold_ports hold_buffers setup_margin
    if {![info exists port_hold_margin]} return
    set padded 0
    set ends [get_fanout -from [get_ports -filter "direction == input" $port_hold_ports] -endpoints_only -flat]
    foreach pin $ends {
        set name [get_full_name $pin]
        for {set cells 0} {$cells < 3} {incr cells} {
            set pin [get_pins $name]
            if {[get_property $pin slack_min] >= $port_hold_margin} break
            if {[get_property $pin slack_max] < $setup_margin + 50} break
            insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins $name \
                -buffer_name port_hold -net_name port_hold
            incr padded
        }
    }
    puts "port inputs: $padded delay cells on [llength $ends] ends"
}

# The tile's own tree, clock pin to its earliest and latest flop, from
# its view at a corner, at the slew that reaches the pin
proc tile_tree {corner slew} {
    global tile_views
    set text [read [open $tile_views/mseg_tile_$corner.lib]]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)}
        if {![regexp [string map [list TYPE $type] $pattern] $text -> template values]} {
            error "the tile's $corner view has no $type"
        }
        set pattern {lu_table_template\(NAME\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}
        regexp [string map [list NAME $template] $pattern] $text -> slews
        set slews [split $slews ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews [expr {$i - 1}]]
                set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
                set delay [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
                break
            }
        }
        lappend delays $delay
    }
    return $delays
}

# Clock arrival at the tiles' pins and at every register, the tiles' flops
# from their views, midway between the early and the late derate
proc report_tile_clock {file} {
    global scene_corners
    set out [open $file w]
    foreach corner $scene_corners {
        set scene func_$corner
        set registers {}
        set pins {}
        foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name == mseg_tile" *] -filter "name == clk"] \
            [all_registers -clock_pins -edge_triggered]] {
            set name [get_full_name $pin]
            with_output_to_variable text [list report_arrival -scene $scene -digits 3 $name]
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
            set arrival [expr {($early + $late) / 2}]
            if {[regexp {^(.*)/clk$} $name -> tile] && [get_property [get_cells $tile] ref_name] eq "mseg_tile"} {
                if {[lsearch -index 1 $pins $tile] >= 0} continue
                lassign [tile_tree $corner [get_property $pin slew_max_rise]] earliest latest
                lappend pins [list $arrival $tile]
                lappend registers [list [expr {$arrival + $earliest}] "$tile earliest"] [list [expr {$arrival + $latest}] "$tile latest"]
            } else {
                lappend registers [list $arrival $name]
            }
        }
        set pins [lsort -real -index 0 $pins]
        set registers [lsort -real -index 0 $registers]
        lassign [lindex $pins 0] first_pin first_tile
        lassign [lindex $pins end] last_pin last_tile
        lassign [lindex $registers 0] earliest earliest_name
        lassign [lindex $registers end] latest latest_name
        puts $out [format "%s tile_pins %.1f to %.1f ps, spread %.1f (%s to %s)" $corner $first_pin $last_pin \
            [expr {$last_pin - $first_pin}] $first_tile $last_tile]
        puts $out [format "%s insertion %.1f ps at %s" $corner $latest $latest_name]
        puts $out [format "%s skew %.1f ps from %.1f at %s" $corner [expr {$latest - $earliest}] $earliest $earliest_name]
        foreach entry $pins { puts $out [format "%s pin %s %.1f" $corner [lindex $entry 1] [lindex $entry 0]] }
    }
    close $out
}

# Tile trunk against the top's registers
# The tiles' flops should be clocked at the middle of the top's own flops
# (the SRAMs' clock pins, which come later through their gates, left out).
# The clock tree step sets the trunk's delay cells on placement estimates,
# which read the top's tree 50 ps slower than extraction and the trunk 16 ps
# slower, so release 2.0's routed top clocked the tiles' flops 59 ps after
# that middle, and the two together spread over 92.9 of the 100 ps allowed.
# Once routed and extracted, the trunk loses, or gains, the delay cells that
# bring the tiles' flops nearest the middle.
proc slow_arrival {pin} { expr {[get_property $pin arrival_max_rise] / 1.05} }

proc trunk_gap {tiles} {
    global sram_masters
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match u_tile* [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
        lappend registers [slow_arrival $pin]
    }
    set registers_mid [expr {([tcl::mathfunc::min {*}$registers] + [tcl::mathfunc::max {*}$registers]) / 2}]
    set sum 0.0
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        lassign [tile_tree SS [get_property $pin slew_max_rise]] earliest latest
        set sum [expr {$sum + [slow_arrival $pin] + ($earliest + $latest) / 2}]
    }
    expr {$registers_mid - $sum / [llength $tiles]}
}

# Changes the trunk's delay cells on the routed top, with its parasitics
# read, and returns the number of cells added (negative: removed). The
# caller routes the touched nets again.
proc balance_tile_trunk {} {
    global hard_blocks trunk_delay_buffer
    set block [ord::get_db_block]
    set tiles {}
    set delays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $hard_blocks} { lappend tiles $inst }
        if {[regexp {^tile_trunk_delay_(\d+)$} [$inst getName] -> index]} { lappend delays [list $index $inst] }
    }
    # The cell nearest the port was put in last.
    set delays [lmap entry [lsort -integer -decreasing -index 0 $delays] { lindex $entry 1 }]
    set port_net [[$block findBTerm clk] getNet]
    set root [$block findInst tile_trunk_root]
    if {$root eq "NULL" || ![llength $tiles]} { error "route: no tile trunk to balance" }

    set gap [trunk_gap $tiles]
    set head [expr {[llength $delays] ? [lindex $delays 0] : $root}]
    if {[llength $delays]} {
        set step [expr {[slow_arrival [get_pins [$head getName]/Y]] - [slow_arrival [get_pins [$head getName]/A]]}]
    } else {
        set step 25.0
    }
    set change [expr {round($gap / $step)}]
    puts [format "route: tiles' flops %.1f ps before the top's with %d delay cells of %.1f ps, %+d cells" \
        $gap [llength $delays] $step $change]
    # With no delay cell left the trunk can't come earlier, and its wires stay.
    if {$change < 0 && ![llength $delays]} { set change 0 }
    if {$change == 0} { return 0 }

    set done 0
    set master [[ord::get_db] findMaster $trunk_delay_buffer]
    foreach net [list $port_net [[$head findITerm A] getNet]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    while {$done > $change && [llength $delays]} {
        set head [lindex $delays 0]
        set delays [lrange $delays 1 end]
        set next [expr {[llength $delays] ? [lindex $delays 0] : $root}]
        set net [[$head findITerm Y] getNet]
        # The trunk's cells and nets are held from repair, and a held cell
        # can't change.
        foreach object [list $head $net $next] { $object setDoNotTouch 0 }
        [$next findITerm A] disconnect
        [$next findITerm A] connect $port_net
        $next setDoNotTouch 1
        odb::dbInst_destroy $head
        odb::dbNet_destroy $net
        incr done -1
    }
    while {$done < $change} {
        set head [expr {[llength $delays] ? [lindex $delays 0] : $root}]
        set index 0
        while {[$block findInst tile_trunk_delay_$index] ne "NULL"} { incr index }
        set name tile_trunk_delay_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[$head getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set held_net [[$head findITerm A] getNet]
        foreach object [list $head $held_net] { $object setDoNotTouch 0 }
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $head setDoNotTouch 1
        if {$held_net ne $port_net} { $held_net setDoNotTouch 1 }
        assign_ndr -ndr tile_trunk -net ${name}_clock
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        set delays [linsert $delays 0 $buffer]
        incr done
    }
    return $done
}

# Worst hold at any corner of the paths that the tiles launch and the top
# captures, which lose what the trunk's delay cells give up (ps)
proc tile_output_hold {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == mseg_tile" *] -filter "direction == output"]
    set worst 1e9
    foreach path [find_timing_paths -from $pins -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

# Scan enable nets
# Every mode holds the scan enable constant, so timing sees no edge and no slew
# on its nets, and repair left one of them driven by an INVx1 with 369 ps of
# slew at SS against the 320 ps limit. Its nets are repaired with the hold
# lifted in each mode, and the hold then goes back.
proc repair_scan_enable {} {
    global modes scan_enable_port
    set levels {func 0 shift 1}
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable_port]
    }
    repair_design
    foreach mode $modes {
        set_mode $mode
        set_case_analysis [dict get $levels $mode] [get_ports $scan_enable_port]
    }
}
