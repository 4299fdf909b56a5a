# Flat timing of the top with each tile's routed netlist and parasitics, on
# every path across a tile's west or east pins. Exits 1 on negative slack.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mseg"}]
source flow/platform.tcl
source flow/$level.tcl
source scripts/tile_boundary.tcl

set top_build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_2_detail_place"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own_checks/flat_timing"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mseg_tile"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set checks {func SS max shift SS max func FF min shift FF min}
file mkdir $out
file delete {*}[glob -nocomplain $out/*.txt $out/top.v $out/top.spef]

foreach file [list $top_build/$stage.odb $tile_build/6_final.v $tile_build/6_final.spef] {
    if {![file exists $file]} {
        puts "flat_timing: no $file"
        exit 1
    }
}

# Top netlist and parasitics
# The top is placed or routed, so its wires are estimated or extracted here and
# written out for the flat session, which has no layout. The estimate leaves
# out the nets of an ideal clock and those that a mode holds constant, so it
# runs with the clock alone, propagated behind the tree.
set tree_built [expr {[string index $stage 0] >= 4}]
read_db $top_build/$stage.odb
foreach lib [liberty_files SS $pnr_vts] { read_liberty $lib }
foreach lib [macro_liberty_files SS] { read_liberty $lib }
source constraints/periods.tcl
create_clock -name clk -period $func_period_ps [get_ports clk]
if {$tree_built} { set_propagated_clock [all_clocks] }
source $rc_tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/top.spef
    set top_wires "extracted from $stage"
} else {
    estimate_parasitics -placement -spef_file $out/top.spef
    set top_wires "estimated from the placement of $stage"
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*} $out/top.v
set note [open $out/top_stage.txt w]
puts $note $stage
close $note
ord::clear

if {$tree_built} {
    set clock_note "propagated through the top's tree"
} else {
    set clock_note "ideal at the top, propagated inside each tile from its clock pin"
}
puts "flat_timing: top $stage, parasitics at the top $top_wires, in the tiles extracted ($tile_build/6_final.spef)"
puts "flat_timing: clock $clock_note"

# Each mode and corner is loaded afresh, with the libraries of that corner
# alone.
proc load_flat {mode corner} {
    global pnr_vts sram_masters lib_dir out tile_build tiles tree_built level design_top
    foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
    foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
    read_verilog $out/top.v
    read_verilog $tile_build/6_final.v
    link_design $design_top
    # The port budgets follow the tree (the constraints ask for
    # ::clock_tree_built), as in the flow's stages behind it.
    set ::clock_tree_built $tree_built
    read_sdc constraints/$level/$mode.sdc
    read_spef $out/top.spef
    foreach tile $tiles { read_spef -path $tile $tile_build/6_final.spef }
    if {$tree_built} {
        set_propagated_clock [all_clocks]
        return
    }
    clock_tiles_at_pins $tiles
}

set failures 0
foreach {mode corner min_max} $checks {
    load_flat $mode $corner
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]

    # Every timed net with loads must have parasitics. The placement estimate
    # leaves out the nets that the mode holds constant, which are not timed,
    # and the clock net while the clock is ideal.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach name [split $text \n] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports -quiet $name] }
        if {$driver eq ""} {
            puts "flat_timing: unknown driver $name in the annotation report"
            exit 1
        }
        if {!$tree_built && ($name eq "clk" || [llength [get_property $driver clocks]])} continue
        set slack [get_property $driver slack_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {[llength [leaf_loads [get_nets -of_objects $driver] $driver]]} { lappend bare $name }
    }

    set items [boundary_items $tiles]
    set note [open $out/ports_${mode}_$corner.txt w]
    puts $note [port_reference]
    close $note
    set report [open $out/${mode}_$corner.txt w]
    set groups {}
    dict for {key loads} $items {
        lassign $key group pin
        set slack [item_slack $loads $min_max]
        if {$slack eq ""} {
            puts $report "$group $pin untimed"
            dict update groups $group entry { dict incr entry untimed }
            continue
        }
        puts $report [format "%s %s %.1f" $group $pin $slack]
        dict update groups $group entry {
            dict incr entry timed
            if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
                dict set entry worst $slack
                dict set entry pin $pin
            }
        }
    }
    close $report

    set ok [expr {![llength $bare]}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-5s %-5s %-2s parasitics      %d timed nets without parasitics %s" [expr {$ok ? "pass" : "FAIL"}] \
        $mode $check $corner [llength $bare] [lrange $bare 0 4]]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set entry [dict get $groups $group]
        set timed [expr {[dict exists $entry timed] ? [dict get $entry timed] : 0}]
        set untimed [expr {[dict exists $entry untimed] ? [dict get $entry untimed] : 0}]
        if {!$timed} {
            puts [format "FAIL %-5s %-5s %-2s %-15s %d pins, none timed" $mode $check $corner $group $untimed]
            incr failures
            continue
        }
        set worst [dict get $entry worst]
        set ok [expr {$worst >= 0}]
        if {!$ok} { incr failures }
        puts [format "%-4s %-5s %-5s %-2s %-15s %7.1f ps at %-26s %d pins timed, %d untimed" \
            [expr {$ok ? "pass" : "FAIL"}] $mode $check $corner $group $worst [dict get $entry pin] $timed $untimed]
    }
    if {![dict size $groups]} {
        puts "flat_timing: no tile pins found in $mode at $corner"
        exit 1
    }

    # Every boundary of the chain is timed: into the first tile, from each
    # tile into the next, and out of the last. In two rows the chain turns
    # between the last tile of one row and the first of the next.
    set expected [concat [list "top>[lindex $tiles 0]"] \
        [lmap from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] { string cat $from > $to }] [list "[lindex $tiles end]>top"]]
    set missing [lmap group $expected {
        if {[dict exists $groups $group] && [dict exists $groups $group timed]} continue
        set group
    }]
    set turns {}
    set row_tiles [expr {[llength $tiles] / $tile_rows}]
    for {set row 1} {$row < $tile_rows} {incr row} {
        set turn "[lindex $tiles [expr {$row * $row_tiles - 1}]]>[lindex $tiles [expr {$row * $row_tiles}]]"
        if {[dict exists $groups $turn worst]} {
            lappend turns [format "%s %.1f ps" $turn [dict get $groups $turn worst]]
        }
    }
    set ok [expr {![llength $missing]}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-5s %-5s %-2s boundaries      %d of %d timed%s%s" [expr {$ok ? "pass" : "FAIL"}] $mode $check $corner \
        [expr {[llength $expected] - [llength $missing]}] [llength $expected] \
        [expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}] \
        [expr {[llength $turns] ? ", between the rows [join $turns {, }]" : ""}]]
    ord::clear
}

if {$failures} {
    puts "flat_timing: $failures failed"
    exit 1
}
puts "flat_timing: all passed"
