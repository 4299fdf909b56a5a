# Insertion delay and skew of the top's clock tree, from the clk port to every
# register of the top and of the eight tiles, at the slow and the fast corner,
# and the spread of the tiles' clock pins. Exits 1 on a miss.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mseg"}]
source flow/platform.tcl
source flow/$level.tcl

set top_build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set flat [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own_checks/flat_timing"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mseg_tile"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Limits of the specification (ps)
set insertion_limit 595
set skew_limit 100
set tile_pin_limit 10
# The 1.2 GHz speed grade's own goal at SS, with the tile trunk balanced on
# the routed top
set skew_goal_ss 70

# The flat netlist and parasitics come from the flat timing run, which names
# the top's stage that it read.
foreach file [list $flat/top_stage.txt $flat/top.v $flat/top.spef $tile_build/6_final.v $tile_build/6_final.spef] {
    if {![file exists $file]} {
        puts "check_clock_top: no $file"
        exit 1
    }
}
set stage [string trim [read [open $flat/top_stage.txt]]]
if {[string index $stage 0] < 4} {
    puts "check_clock_top: FAIL, the top has no clock tree yet: the flat run read $top_build/$stage, before the tree stage (4_1_cts)"
    exit 1
}

set failures 0
proc judge {ok item detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# Arrival of the rising edge, midway between the early and the late derate,
# so that the figures are those of the tree itself
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
        puts "check_clock_top: no rising clock arrival at [get_full_name $pin]"
        exit 1
    }
    expr {($early + $late) / 2}
}

foreach corner {SS FF} {
    foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
    foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
    read_verilog $flat/top.v
    read_verilog $tile_build/6_final.v
    link_design $design_top
    set ::clock_tree_built 1
    read_sdc constraints/$level/func.sdc
    read_spef $flat/top.spef
    foreach tile $tiles { read_spef -path $tile $tile_build/6_final.spef }
    set_propagated_clock [all_clocks]

    # A tree drives a few buffers from the port, not the registers themselves.
    set port_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
    if {$port_loads > 64} {
        puts "check_clock_top: FAIL, clk drives $port_loads pins directly in $top_build/$stage, so there is no tree"
        exit 1
    }

    # The limits bind the flops and latches. The SRAMs' clock pins are
    # reported beside them.
    set arrivals {}
    set macro_arrivals {}
    set in_tiles 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            lappend macro_arrivals [list [arrival $pin] $name]
            continue
        }
        lappend arrivals [list [arrival $pin] $name]
        if {[regexp {^u_tile\d+/} $name]} { incr in_tiles }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts "check_clock_top: $corner, [llength $arrivals] registers ($in_tiles in the tiles), top $stage"
    judge [expr {$latest <= $insertion_limit}] insertion_$corner \
        [format "%.1f ps at %s, limit %d" $latest $latest_pin $insertion_limit]
    judge [expr {$skew <= $skew_limit}] skew_$corner \
        [format "%.1f ps (%.1f to %.1f, earliest %s), limit %d" $skew $earliest $latest $earliest_pin $skew_limit]
    if {$corner eq "SS"} {
        judge [expr {$skew <= $skew_goal_ss}] skew_goal_SS [format "%.1f ps, goal %d" $skew $skew_goal_ss]
    }

    set macro_arrivals [lsort -real -index 0 $macro_arrivals]
    puts [format "note %-20s %.1f to %.1f ps at %d SRAM clock pins" sram_$corner \
        [lindex $macro_arrivals 0 0] [lindex $macro_arrivals end 0] [llength $macro_arrivals]]

    # Each tile's clock pin, at the first buffer of the tile's own tree
    set tile_arrivals {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend tile_arrivals [list [arrival $pin] $tile]
            }
        }
    }
    set tile_arrivals [lsort -real -index 0 $tile_arrivals]
    set spread [expr {[lindex $tile_arrivals end 0] - [lindex $tile_arrivals 0 0]}]
    judge [expr {[llength $tile_arrivals] == [llength $tiles] && $spread <= $tile_pin_limit}] tile_pins_$corner \
        [format "%.1f ps (%.1f at %s to %.1f at %s), %d pins, limit %d" $spread \
            {*}[lindex $tile_arrivals 0] {*}[lindex $tile_arrivals end] [llength $tile_arrivals] $tile_pin_limit]
    ord::clear
}

if {$failures} {
    puts "check_clock_top: $failures failed"
    exit 1
}
puts "check_clock_top: all passed"
