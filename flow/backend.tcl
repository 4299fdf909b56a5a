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

# A stream input reaches its register through a buffer or a few gates, and
# its hold carries the derates of two trees that share no cell's credit: the
# reference register's and the capture register's, about 22 ps at FF even
# with both at the mean arrival. Each end with setup to spare gets delay
# cells up to the ports' own margin, three at most.
proc pad_port_inputs {} {
    global port_hold_margin port_hold_ports hold_buffers setup_margin
    if {![info exists port_hold_margin]} { return 0 }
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
    return $padded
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

# Stream port registers
# The port budgets count from the mean clock arrival over all registers, but
# the stream port registers sit at the die's west and east edges, at the ends
# of the tree's longest branches, whose wires the placement estimates price
# worst. Release 4.0's routed top clocked the output formatter's registers up
# to 38 ps before the mean at SS and 18 ps at FF, and the west stream's beat
# registers up to 22 and 26 ps after it, and hold repair had padded the ports
# for arrivals that the routed top no longer had. The port registers of each
# clock net now get a branch of their own that brings them nearest the mean
# at both corners, chosen after the tree on placement estimates and again
# after global routing on its wires, each time ahead of repair.

# Rising-edge clock arrival at a pin in a scene, midway between the early and
# the late derate (ps), or "" where no clock arrives
proc midway_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Mean arrival over the registers in a scene, as the port budgets take it:
# macros and clock gates left out
proc mean_register_arrival {scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set arrival [midway_arrival $pin $scene]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "no register takes a propagated clock in $scene" }
    expr {$sum / $count}
}

# Clock pins of the registers that capture the stream inputs and launch the
# stream outputs, found from the ports
proc port_clock_pins {} {
    global port_clock_ports
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set pins {}
    foreach port [get_ports $port_clock_ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $cell]} { dict set pins [dict get $registers $cell] 1 }
        }
    }
    if {![dict size $pins]} { error "no register found from the ports $port_clock_ports" }
    dict keys $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The net above a clock net, through a buffer, or "" at a clock gate, a port
# or any other cell
proc clock_parent {net} {
    set inst [net_driver $net]
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
    [$inst findITerm A] getNet
}

# A chain of branch buffers of one cell from a tap net to the given clock
# pins; returns the buffers. The first sits beside the tap's driver, so the
# tap net, which feeds other branches too, gains one short stub, and the rest
# at the pins' middle.
proc build_port_branch {iterms tap count cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell for the port clock branches" }
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
    set driver [net_driver $tap]
    set net $tap
    set buffers {}
    for {set i 0} {$i < $count} {incr i} {
        set index 0
        while {[$block findInst port_clock_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master port_clock_$index]
        if {$i == 0 && $driver ne ""} {
            $buffer setLocation {*}[$driver getLocation]
        } else {
            $buffer setLocation {*}$middle
        }
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block port_clock_${index}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend buffers $buffer
        set net $output
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffers
}

# Pins back on the tap, branch buffers gone
proc remove_port_branch {iterms tap buffers} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap
    }
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Worst clock slew at the pins (ps)
proc clock_pin_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach edge {rise fall} { set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_$edge])}] }
    }
    return $worst
}

# Worst distance from the mean over the pins and the corners (ps), or 1e9
# where the branch's slew exceeds the limit
proc port_clock_cost {pins means {slew_limit 1e9}} {
    if {[clock_pin_slew $pins] > $slew_limit} { return 1e9 }
    set worst 0.0
    dict for {scene mean} $means {
        foreach pin $pins {
            set arrival [midway_arrival $pin $scene]
            if {$arrival eq ""} { error "no clock arrives at $pin in $scene" }
            set worst [expr {max($worst, abs($arrival - $mean))}]
        }
    }
    return $worst
}

# A group's pins from their present branch onto another (no buffer: on
# the tap itself)
proc set_port_branch {iterms present config} {
    lassign $present tap count cell buffers
    remove_port_branch $iterms $tap $buffers
    lassign $config tap count cell
    if {$count} {
        set buffers [build_port_branch $iterms $tap $count $cell]
    } else {
        remove_port_branch $iterms $tap {}
        set buffers {}
    }
    list $tap $count $cell $buffers
}

# Moves the stream port registers onto branches of their own. A group is
# the port registers of one clock net, or of one branch of an earlier run,
# which the route stage chooses again on its better wires. A group within
# the tolerance of the mean stays as it is. The others try each tap from
# their own net (or their branch's tap) up to port_clock_levels nets above
# it, each with one to port_clock_depth buffers of each cell. All groups try
# their next candidate side by side, with every other group on its present
# branch, the refresh script brings the parasitics up to date after each
# round, and each group then keeps its best, its present branch included. A
# second pass tries again the groups that their neighbours' choices left
# outside the tolerance.
proc place_port_clocks {refresh} {
    global port_clock_tolerance port_clock_depth port_clock_levels port_clock_buffers scene_corners modes
    set block [ord::get_db_block]
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    eval $refresh
    set means {}
    foreach corner $scene_corners { dict set means func_$corner [mean_register_arrival func_$corner] }

    # No branch may have a slower clock edge than the tree gives the other
    # registers.
    set ports {}
    foreach name [port_clock_pins] { dict set ports $name 1 }
    set others {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $ports $name]} { lappend others $name }
    }
    set slew_limit [clock_pin_slew $others]

    # Groups, each with its present branch: tap, buffers, cell and the
    # buffers themselves from the tap down
    set groups {}
    set present {}
    foreach name [dict keys $ports] {
        set net [[$block findITerm $name] getNet]
        set key [$net getName]
        set buffers {}
        while {[set driver [net_driver $net]] ne "" && [string match port_clock_* [$driver getName]]} {
            set buffers [linsert $buffers 0 $driver]
            set key [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        if {![dict exists $present $key]} {
            set cell [expr {[llength $buffers] ? [[[lindex $buffers 0] getMaster] getName] : ""}]
            dict set present $key [list $net [llength $buffers] $cell $buffers]
        }
        dict lappend groups $key $name
    }

    set moved {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set candidates {}
        set costs {}
        dict for {key pins} $groups {
            set cost [port_clock_cost $pins $means]
            if {$cost <= $port_clock_tolerance} continue
            lassign [dict get $present $key] tap count cell
            dict lappend candidates $key [list $tap $count $cell]
            dict set costs $key 0 $cost
            for {set level 0} {$level <= $port_clock_levels && $tap ne ""} {incr level} {
                for {set depth 1} {$depth <= $port_clock_depth} {incr depth} {
                    foreach buffer $port_clock_buffers { dict lappend candidates $key [list $tap $depth $buffer] }
                }
                set tap [clock_parent $tap]
            }
        }
        if {![dict size $candidates]} break

        # Trial rounds
        set rounds [tcl::mathfunc::max {*}[lmap list [dict values $candidates] { llength $list }]]
        for {set round 1} {$round < $rounds} {incr round} {
            set tried {}
            dict for {key list} $candidates {
                if {$round >= [llength $list]} continue
                set iterms [lmap pin [dict get $groups $key] { $block findITerm $pin }]
                dict set present $key [set_port_branch $iterms [dict get $present $key] [lindex $list $round]]
                lappend tried $key
            }
            eval $refresh
            foreach key $tried {
                dict set costs $key $round [port_clock_cost [dict get $groups $key] $means $slew_limit]
                set iterms [lmap pin [dict get $groups $key] { $block findITerm $pin }]
                dict set present $key [set_port_branch $iterms [dict get $present $key] [lindex [dict get $candidates $key] 0]]
            }
        }

        # Each group's best, the fewest buffers among equals
        dict for {key list} $candidates {
            set ranked {}
            dict for {round cost} [dict get $costs $key] { lappend ranked [list $round [lindex $list $round 1] $cost] }
            lassign [lindex [lsort -real -index 2 [lsort -integer -index 1 $ranked]] 0] round count cost
            set pins [dict get $groups $key]
            if {$round} {
                set iterms [lmap pin $pins { $block findITerm $pin }]
                dict set present $key [set_port_branch $iterms [dict get $present $key] [lindex $list $round]]
                dict set moved $key [llength $pins]
            }
            lassign [dict get $present $key] tap count cell
            puts [format "port clocks: %d registers of %s on %s through %d %s, %.1f ps from the mean in trial" \
                [llength $pins] $key [$tap getName] $count [expr {$count ? $cell : "buffers"}] $cost]
        }
        eval $refresh
    }
    puts [format "port clocks: %d registers of %d groups moved, slew limit %.1f ps" \
        [tcl::mathop::+ 0 {*}[dict values $moved]] [dict size $groups] $slew_limit]
}

# Early delay of a cell from A to Y in a scene, its slower edge (ps)
proc early_cell_delay {name scene} {
    set delay 0.0
    set times {}
    foreach pin {A Y} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $name/$pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} { return "" }
        dict set times $pin [list $rise $fall]
    }
    foreach a [dict get $times A] y [dict get $times Y] { set delay [expr {max($delay, $y - $a)}] }
    return $delay
}

# Hold a cell leaves to spare over the margin, were it taken out: in every
# scene, the worst hold slack through it less its own delay (ps)
proc hold_cell_spare {name margin} {
    global modes scene_corners
    set spare 1e9
    foreach mode $modes {
        foreach corner $scene_corners {
            set scene ${mode}_$corner
            set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene -group_path_count 1]
            if {![llength $paths]} continue
            set delay [early_cell_delay $name $scene]
            if {$delay eq ""} { return -1e9 }
            set spare [expr {min($spare, [get_property [lindex $paths 0] slack] - $delay - $margin)}]
        }
    }
    return $spare
}

# Hold cells on the stream ports' paths that the extracted wires show to be
# needless go, one at a time, the one with the most hold to spare first,
# while the hold through it stays at the margin in every scene: the ports'
# own margin on paths from port_hold_ports, the level's elsewhere. A net
# that loses a cell has no extracted wire until it is routed again, so it
# reads faster, which errs on the side of hold.
proc trim_port_hold_cells {} {
    global port_clock_ports port_hold_ports port_hold_margin hold_margin setup_margin
    set padded {}
    foreach cell [get_fanout -from [get_ports -filter "direction == input" $port_hold_ports] -flat -only_cells] {
        dict set padded [get_full_name $cell] 1
    }
    set cells {}
    foreach port [get_ports $port_clock_ports] {
        if {[get_property $port direction] eq "input"} {
            set cone [get_fanout -from $port -flat -only_cells]
        } else {
            set cone [get_fanin -to $port -flat -only_cells]
        }
        foreach cell $cone {
            set name [get_full_name $cell]
            if {![regexp {^(hold|port_hold)} $name]} continue
            dict set cells $name [expr {[dict exists $padded $name] ? $port_hold_margin : $hold_margin}]
        }
    }
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set best ""
        set most 0.0
        dict for {name margin} $cells {
            set spare [hold_cell_spare $name $margin]
            if {$spare >= $most} {
                set best $name
                set most $spare
            }
        }
        if {$best eq ""} break
        dict unset cells $best
        set inst [$block findInst $best]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[$output getBTermCount]} continue

        # A hold cell also parts its loads from the driver before it, so it
        # stays where the driver's other paths would lose setup that they
        # need.
        set source [driver_pin $input]
        set before [get_property $source slack_max]
        set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
        foreach iterm [concat [list [$inst findITerm A] [$inst findITerm Y]] $loads] { $iterm disconnect }
        foreach iterm $loads { $iterm connect $input }
        set after [get_property $source slack_max]
        if {$after < $before - 0.5 && $after < $setup_margin + 50} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $output
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "port hold cells: $removed removed, [dict size $cells] kept"
    return $removed
}

# The timing pin or port that drives a net
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    foreach bterm [$net getBTerms] { return [get_ports [$bterm getName]] }
    error "net [$net getName] has no driver"
}

# Port registers against the mean at each corner, with the hold cells and the
# worst slacks of each stream port; a port's bits are taken together.
proc report_port_clocks {file} {
    global scene_corners port_clock_ports
    set out [open $file w]
    set pins [port_clock_pins]
    foreach corner $scene_corners {
        set scene func_$corner
        set mean [mean_register_arrival $scene]
        set offsets {}
        foreach pin $pins { lappend offsets [list [expr {[midway_arrival $pin $scene] - $mean}] $pin] }
        set offsets [lsort -real -index 0 $offsets]
        puts $out [format "%s mean %.1f ps, %d port registers from %+.1f (%s) to %+.1f (%s)" $corner $mean [llength $pins] \
            {*}[lindex $offsets 0] {*}[lindex $offsets end]]
        foreach entry $offsets { puts $out [format "%s register %+6.1f %s" $corner {*}$entry] }
    }
    set slow [lindex $scene_corners 0]
    set fast [lindex $scene_corners end]
    set holds {}
    set setups {}
    set hold_slacks {}
    foreach port [get_ports $port_clock_ports] {
        set name [get_full_name $port]
        regsub {\[\d+\]$} $name {} bus
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -flat -only_cells]
            set ends [list -from $port]
        } else {
            set cells [get_fanin -to $port -flat -only_cells]
            set ends [list -to $port]
        }
        dict lappend holds $bus [llength [lsearch -all -regexp [lmap cell $cells { get_full_name $cell }] {^(hold|port_hold|gate_hold)}]]
        foreach path [find_timing_paths {*}$ends -path_delay max -scene func_$slow -group_path_count 1] {
            dict lappend setups $bus [get_property $path slack]
        }
        foreach path [find_timing_paths {*}$ends -path_delay min -scene func_$fast -group_path_count 1] {
            dict lappend hold_slacks $bus [get_property $path slack]
        }
    }
    dict for {bus counts} $holds {
        puts $out [format "port %-9s bits %3d hold cells %3d (at most %d a bit) setup %s %.1f ps hold %s %.1f ps" $bus \
            [llength $counts] [tcl::mathop::+ {*}$counts] [tcl::mathfunc::max {*}$counts] \
            $slow [tcl::mathfunc::min {*}[dict get $setups $bus]] $fast [tcl::mathfunc::min {*}[dict get $hold_slacks $bus]]]
    }
    close $out
}
