# Slack on the tiles' timing views against flat slack, on every path across a
# tile's west or east pins. Exits 1 where the two differ by more than 10 ps.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mseg"}]
source flow/platform.tcl
source flow/$level.tcl
source scripts/tile_boundary.tcl

set flat [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own_checks/flat_timing"}]
set views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/mseg_tile"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set checks {func SS max shift SS max func FF min shift FF min}
set limit 10.0

foreach file [list $flat/top_stage.txt $flat/top.v $flat/top.spef $views/mseg_tile_SS.lib $views/mseg_tile_FF.lib] {
    if {![file exists $file]} {
        puts "model_to_flat: no $file"
        exit 1
    }
}
set stage [string trim [read [open $flat/top_stage.txt]]]
set tree_built [expr {[string index $stage 0] >= 4}]
puts "model_to_flat: top $stage with the flat run's netlist and parasitics ($flat), views $views/mseg_tile_{SS,FF}.lib"

# The shift of the worst path's port budget at an item: that of the input
# where it starts at one, plus that of the output where it ends at one.
proc port_ends {loads min_max input_shift output_shift} {
    set worst ""
    set worst_load ""
    foreach load $loads {
        set slack [get_property $load slack_$min_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_load $load }
    }
    if {$worst_load eq ""} { return 0 }
    set path [lindex [find_timing_paths -through $worst_load -path_delay $min_max] 0]
    if {$path eq ""} { set path [lindex [find_timing_paths -to $worst_load -path_delay $min_max] 0] }
    if {$path eq ""} { error "model_to_flat: no path to [get_full_name $worst_load]" }
    set move 0
    if {[[get_property $path startpoint] is_top_level_port]} { set move [expr {$move + $input_shift}] }
    if {[[get_property $path endpoint] is_top_level_port]} { set move [expr {$move - $output_shift}] }
    return $move
}

set failures 0
foreach {mode corner min_max} $checks {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]

    # Flat slack of each item, as the flat run wrote it
    set flat_file $flat/${mode}_$corner.txt
    if {![file exists $flat_file]} {
        puts "model_to_flat: no $flat_file"
        exit 1
    }
    set flat_slack {}
    foreach line [split [string trim [read [open $flat_file]]] \n] {
        if {[llength $line] != 3} {
            puts "model_to_flat: unreadable line in $flat_file: $line"
            exit 1
        }
        lassign $line group pin slack
        dict set flat_slack "$group $pin" $slack
    }

    # The top with the tiles as their views, timed as its sign-off times it
    foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
    foreach master $sram_masters { read_liberty $lib_dir/$master.lib }
    read_liberty $views/mseg_tile_$corner.lib
    read_verilog $flat/top.v
    link_design $design_top
    # The port budgets follow the tree (the constraints ask for
    # ::clock_tree_built), as in the flow's stages behind it.
    set ::clock_tree_built $tree_built
    read_sdc constraints/$level/$mode.sdc
    read_spef $flat/top.spef
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    } else {
        clock_tiles_at_pins $tiles
    }

    # The port budgets: the flat run counts the tiles' registers into the
    # mean clock arrival that sets their reference, the views hide them. A
    # path that starts or ends at a port is compared with the model's slack
    # moved by the difference of the two references, so that the gap is the
    # views' own.
    set ports_file $flat/ports_${mode}_$corner.txt
    if {![file exists $ports_file]} {
        puts "model_to_flat: no $ports_file"
        exit 1
    }
    set flat_ports [string trim [read [open $ports_file]]]
    set model_ports [port_reference]
    set side [expr {$min_max eq "max" ? 1 : 0}]
    set input_shift [expr {[lindex [dict get $flat_ports input] $side] - [lindex [dict get $model_ports input] $side]}]
    set output_shift [expr {[lindex [dict get $flat_ports output] $side] - [lindex [dict get $model_ports output] $side]}]
    # Setup slack falls as the input's arrival moves later and rises with the
    # output's required time; hold slack the other way.
    set sign [expr {$min_max eq "max" ? -1 : 1}]
    set port_moves 0

    set report [open $flat/model_${mode}_$corner.txt w]
    puts $report [format "port references, flat less model: input %+.1f ps, output %+.1f ps" $input_shift $output_shift]
    set worst_gap -1
    set worst_item ""
    set over 0
    set compared 0
    set unmatched {}
    set model_only {}
    dict for {key loads} [boundary_items $tiles] {
        set slack [item_slack $loads $min_max]
        set other [expr {[dict exists $flat_slack $key] ? [dict get $flat_slack $key] : "missing"}]
        dict unset flat_slack $key
        # A path that the views time and the flat netlist does not is
        # pessimism of the views (no logic function, so no case analysis
        # inside a tile). One that only the flat netlist times is a fault.
        if {$slack eq "" && $other in {untimed missing}} continue
        if {$slack eq ""} {
            lappend unmatched "$key model untimed flat $other"
            continue
        }
        if {![string is double -strict $other]} {
            lappend model_only [format "%s model %.1f flat %s" $key $slack $other]
            continue
        }
        set move [expr {$sign * [port_ends [lrange $loads 0 end] $min_max $input_shift $output_shift]}]
        set shown [format "%.1f" $slack]
        if {$move != 0} {
            incr port_moves
            set slack [expr {$slack + $move}]
            set shown [format "%.1f at the flat run's port reference (%+.1f)" $slack $move]
        }
        set gap [expr {$slack - $other}]
        puts $report [format "%s model %s flat %.1f gap %+.1f" $key $shown $other $gap]
        incr compared
        if {abs($gap) > $limit} { incr over }
        if {abs($gap) > $worst_gap} {
            set worst_gap [expr {abs($gap)}]
            set worst_item [format "%s (model %.1f, flat %.1f)" [lindex $key 1] $slack $other]
        }
    }
    dict for {key slack} $flat_slack {
        if {$slack ne "untimed"} { lappend unmatched "$key model missing flat $slack" }
    }

    set ok [expr {$compared > 0 && !$over && ![llength $unmatched]}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-5s %-5s %-2s worst gap %5.1f ps at %s, %d pins compared, %d over %.0f ps, %d timed flat only, %d on the views only, %d at a port (references %+.1f in, %+.1f out)" \
        [expr {$ok ? "pass" : "FAIL"}] $mode $check $corner $worst_gap $worst_item $compared $over $limit \
        [llength $unmatched] [llength $model_only] $port_moves $input_shift $output_shift]
    foreach item [lrange $unmatched 0 4] { puts "     $item" }
    foreach item $model_only { puts $report $item }
    close $report
    ord::clear
}

if {$failures} {
    puts "model_to_flat: $failures failed"
    exit 1
}
puts "model_to_flat: all passed"
