# Flat timing of a routed compact top with the tiles' own netlist and
# parasitics at one corner (CORNER, SS or FF): clock arrivals, every
# abutment and the turn, the chain's ends, the port registers and the label
# stages. It prints figures and fails where a file, an arrival or a path is
# missing.

source flow/platform.tcl
source flow/mseg.tcl

set corner $::env(CORNER)
set top_build $::env(TOP_BUILD)
set tile_build $::env(TILE_BUILD)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach file [list $top_build/6_final.v $top_build/6_final.spef $tile_build/6_final.v $tile_build/6_final.spef] {
    if {![file exists $file]} {
        puts "compact_flat_review: no $file"
        exit 1
    }
}

foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
read_verilog $top_build/6_final.v
read_verilog $tile_build/6_final.v
link_design mseg
read_spef $top_build/6_final.spef
foreach tile $tiles { read_spef -path $tile $tile_build/6_final.spef }
set ::clock_tree_built 1
read_sdc constraints/mseg_compact/func.sdc
set_propagated_clock [all_clocks]

proc value {pin property} {
    set time [get_property $pin $property]
    if {$time eq "" || abs($time) > 1e20} {
        puts "compact_flat_review: no $property at [get_full_name $pin]"
        exit 1
    }
    return $time
}

# Clock arrival midway between the early and the late derate
proc clock_arrival {pin} {
    expr {([value $pin arrival_min_rise] + [value $pin arrival_max_rise]) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Clock arrivals by owner
set owners {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
        dict lappend owners sram [clock_arrival $pin]
    } elseif {[regexp {^(u_tile\d+)/} $name -> tile]} {
        dict lappend owners $tile [clock_arrival $pin]
    } elseif {[string match spare_* $name]} {
        dict lappend owners spare [clock_arrival $pin]
    } else {
        dict lappend owners top [clock_arrival $pin]
    }
}
set all_tiles {}
dict for {owner times} $owners {
    if {[string match u_tile* $owner]} { lappend all_tiles {*}$times }
    puts [format "clock %s %-8s %5d registers, %.1f to %.1f ps, mean %.1f" $corner $owner [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
set design [concat [dict get $owners top] $all_tiles]
set with_spares [concat $design [dict get $owners spare]]
foreach {label times} [list design $design "with spares" $with_spares] {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s: insertion %.1f ps, skew %.1f ps (%.1f to %.1f)" $corner $label $high [expr {$high - $low}] $low $high]
}
set top_times [dict get $owners top]
puts [format "clock %s tiles' flops mean %.1f ps, top's mean %.1f, top's midrange %.1f" $corner [mean $all_tiles] \
    [mean $top_times] [expr {([tcl::mathfunc::min {*}$top_times] + [tcl::mathfunc::max {*}$top_times]) / 2}]]

# Each tile's clock pin, at the first cell of its own tree
set pin_times {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend pin_times [clock_arrival $pin]
            set tile_pin($tile) [clock_arrival $pin]
        }
    }
}
puts [format "clock %s tile pins %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]

# Chain across each abutment: the driver inside the launching tile and the
# first cells inside the receiving tile, against each tile's mean arrival
proc leaf {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} { lappend found $pin }
    }
    return $found
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set path_type $side
proc data_time {pin side} {
    set rise [value $pin arrival_${side}_rise]
    set fall [value $pin arrival_${side}_fall]
    expr {$side eq "max" ? max($rise, $fall) : min($rise, $fall)}
}

for {set index 0} {$index < 7} {incr index} {
    set launch u_tile$index
    set capture u_tile[expr {$index + 1}]
    set launch_mean [mean [dict get $owners $launch]]
    set capture_mean [mean [dict get $owners $capture]]
    set outputs {}
    set inputs {}
    set wires {}
    set slews {}
    foreach port [get_pins $launch/east_*] {
        set name [lindex [split [get_full_name $port] /] end]
        # Scan enable and the chains are constant in the functional mode.
        if {[string match east_scan* $name]} continue
        set suffix [string range $name 5 end]
        set driver [lindex [leaf $launch/$name output] 0]
        set loads [leaf $capture/west_$suffix input]
        # The top inlier bit leaves the vector in the next tile, so its west
        # pin has no load.
        if {$driver eq "" || ![llength $loads]} {
            puts "abutment $corner $launch->$capture: $name drives nothing inside the next tile"
            continue
        }
        set out [data_time $driver $side]
        set in [expr {$side eq "max" ? -1e9 : 1e9}]
        foreach load $loads {
            set time [data_time $load $side]
            set in [expr {$side eq "max" ? max($in, $time) : min($in, $time)}]
            lappend slews [expr {max([value $load slew_max_rise], [value $load slew_max_fall])}]
        }
        lappend outputs [expr {$out - $launch_mean}]
        lappend inputs [expr {$in - $capture_mean}]
        lappend wires [expr {$in - $out}]
    }
    puts [format "abutment %s %s->%s %d signals: output %.1f ps after the launching tile's mean, input %.1f ps after the receiving tile's, driver to first load %.1f to %.1f ps, input slew up to %.1f ps, clock pins %.1f apart" \
        $corner $launch $capture [llength $outputs] [tcl::mathfunc::$side {*}$outputs] [tcl::mathfunc::$side {*}$inputs] \
        [tcl::mathfunc::min {*}$wires] [tcl::mathfunc::max {*}$wires] [tcl::mathfunc::max {*}$slews] \
        [expr {$tile_pin($capture) - $tile_pin($launch)}]]
    set worst [lindex [find_timing_paths -through [get_pins $capture/west_*] -path_delay $path_type -group_path_count 1] 0]
    if {$worst ne ""} {
        puts [format "abutment %s %s->%s worst %s slack %.1f ps at %s" $corner $launch $capture \
            [expr {$corner eq "SS" ? "setup" : "hold"}] [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    }
}

# The chain's ends at the top: setup at SS, hold at FF. The port paths are
# left to the views, since the constraints' port reference here would count
# the tiles' flops in its mean.
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
proc worst {label args} {
    global corner path_type check
    set path [lindex [find_timing_paths {*}$args -path_delay $path_type -group_path_count 1] 0]
    if {$path eq ""} {
        puts "compact_flat_review: no path for $label"
        exit 1
    }
    puts [format "%s %s worst %s %.1f ps from %s to %s" $label $corner $check [expr {[$path slack] * 1e12}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "top -> u_tile0" -through [get_pins u_tile0/west_*]
worst "u_tile7 -> top" -through [get_pins u_tile7/east_*]

# Port registers against the top's own mean arrival, the port reference of
# the views (the tiles and SRAMs are no sinks of it)
set top_mean [mean $top_times]
foreach {label cells} [list \
    in [get_fanout -from [get_ports {in_valid in_data[*]}] -flat -only_cells -endpoints_only] \
    in_ready [get_fanin -to [get_ports in_ready] -flat -only_cells -startpoints_only] \
    out_ready [get_fanout -from [get_ports out_ready] -flat -only_cells -endpoints_only] \
    out [get_fanin -to [get_ports {out_valid out_data[*]}] -flat -only_cells -startpoints_only]] {
    set times {}
    set worst_name ""
    set worst_offset 0
    foreach cell $cells {
        # Clock gates are no sinks of the tree.
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {$clock_pin eq ""} continue
        set offset [expr {[clock_arrival $clock_pin] - $top_mean}]
        lappend times $offset
        if {abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_name [get_full_name $cell]
        }
    }
    if {![llength $times]} {
        puts "compact_flat_review: no registers on the $label port paths"
        exit 1
    }
    puts [format "port %s %-9s %3d registers clocked %+.1f to %+.1f ps from the top's mean %.1f (farthest %s)" $corner $label \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $top_mean $worst_name]
}
foreach stage {u_label_data_pipe0 u_label_data_pipe1 u_label_data_pipe2 u_label_request_pipe0 u_label_request_pipe1 u_label_request_pipe2} {
    set ends [get_pins -quiet $stage.*/D]
    if {![llength $ends]} {
        puts "compact_flat_review: no registers of $stage"
        exit 1
    }
    worst "into $stage" -to $ends
}
