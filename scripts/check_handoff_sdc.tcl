# Hand-off constraints of each routed level, read alone and compared with the
# source constraints on the same layout. Exits 1 on a missing file, a line
# that does not read, a warning, the sign-off's SDC procedures, a constraint that
# resolves otherwise, a constant that lands otherwise, or a slack more than 0.1
# ps off.

source flow/platform.tcl
source scripts/port_slacks.tcl

set out [expr {[info exists ::env(HANDOFF_CHECK_OUT)] ? $::env(HANDOFF_CHECK_OUT) : "build/own_checks/handoff_sdc"}]
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : ""}]
set levels [expr {[info exists ::env(HANDOFF_LEVELS)] ? $::env(HANDOFF_LEVELS) : {mseg_tile mseg}}]
set modes {func shift}
set corners {SS FF}
set limit 0.1
file mkdir $out

proc finite {slack} {
    if {$slack eq "" || abs($slack) > 1e20} { return none }
    return $slack
}

proc worst_path {paths} {
    set worst none
    foreach path $paths {
        set slack [finite [get_property $path slack]]
        if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Worst setup and hold slack, overall and on the paths from inputs and to
# outputs, where the port budgets act
proc slack_figures {scene} {
    set worst_args [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set path_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set figures {}
    foreach {check min_max} {setup max hold min} {
        dict set figures $check [finite [worst_slack -$min_max {*}$worst_args]]
        dict set figures ${check}_inputs [worst_path [find_timing_paths -from [all_inputs -no_clocks] \
            -path_delay $min_max -group_path_count 1 {*}$path_args]]
        dict set figures ${check}_outputs [worst_path [find_timing_paths -to [all_outputs] \
            -path_delay $min_max -group_path_count 1 {*}$path_args]]
    }
    return $figures
}

# Cell arcs that the constants of the session disable, one line each. Wire
# edges, which start at a pin or a port, are left out, because their lines
# name the driver's value too.
proc disabled_arcs {} {
    set ports [dict create]
    foreach port [get_ports *] { dict set ports [get_full_name $port] 1 }
    with_output_to_variable text { report_disabled_edges }
    set arcs {}
    foreach line [split $text \n] {
        if {[llength $line] < 3 || [string match {\[*} $line]} continue
        set from [lindex $line 0]
        if {[string match */* $from] || [dict exists $ports $from]} continue
        # The constant pins come in no fixed order.
        set values [lsort [lsearch -all -inline -glob $line *=*]]
        lappend arcs [join [concat [lsearch -all -inline -not -glob $line *=*] $values]]
    }
    lsort -unique $arcs
}

# Reference: the source constraints of one level as the flow reads them, on
# the routed layout at both corners. The wires are read before the
# constraints, so that the port reference is chosen on them as in the
# hand-off files, and again after them for the port loads.
if {[info exists ::env(HANDOFF_REFERENCE)]} {
    set ::env(LEVEL) $::env(HANDOFF_REFERENCE)
    source flow/common.tcl
    source flow/backend.tcl
    if {[info exists ::env(LEVEL_BUILD)]} { set build $::env(LEVEL_BUILD) }
    foreach file [list $build/6_final.odb $build/6_final.spef] {
        if {![file exists $file]} {
            puts "check_handoff_sdc: no $file"
            exit 1
        }
    }

    set ::clock_tree_built 1
    read_db $build/6_final.odb
    set read {}
    foreach corner $corners {
        foreach lib [scene_liberty_files $corner] {
            if {$lib ni $read} { read_liberty $lib }
            lappend read $lib
        }
    }
    foreach mode $modes { set_mode $mode }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [scene_liberty_files $corner]
        }
    }
    source $rc_tcl
    read_spef $build/6_final.spef
    foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }
    read_spef $build/6_final.spef

    set channel [open $out/reference_$level.txt w]
    foreach mode $modes {
        write_sdc -mode $mode $out/reference_${level}_$mode.sdc
        set_mode $mode
        set arcs [open $out/disabled_${level}_$mode.txt w]
        puts $arcs [join [disabled_arcs] \n]
        close $arcs
        foreach corner $corners {
            puts $channel [list $level $mode $corner [slack_figures ${mode}_$corner]]
            write_port_slacks $out/ports_${level}_${mode}_$corner.txt [port_slacks -scenes ${mode}_$corner]
        }
    }
    close $channel
    puts "check_handoff_sdc: slacks of $level under its source constraints in $out/reference_$level.txt"
    exit 0
}

set failures 0
proc judge {status item detail} {
    global failures
    puts [format "%-4s %-22s %s" $status $item $detail]
    if {$status eq "FAIL"} { incr failures }
}

# Reference slacks of each level
set reference {}
foreach level $levels {
    if {![file exists $out/reference_$level.txt]} {
        puts "check_handoff_sdc: no reference slacks in $out/reference_$level.txt"
        exit 1
    }
    set channel [open $out/reference_$level.txt]
    foreach line [split [string trim [read $channel]] \n] {
        dict set reference [join [lrange $line 0 2]] [lindex $line 3]
    }
    close $channel
}

# No sign-off procedures
# Its procedures must be absent, and any source in the session or any file
# opened under its installation fails.
proc procedures_loaded {} {
    expr {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]] \
        || [namespace exists ::clock_arrival]}
}
if {[procedures_loaded]} {
    puts "check_handoff_sdc: the sign-off's SDC procedures are loaded before any constraint"
    exit 1
}
set sourced {}
set opened {}
rename source handoff_source
proc source {args} {
    lappend ::sourced [lindex $args end]
    error "check_handoff_sdc: a hand-off file sources [lindex $args end]"
}
rename open handoff_open
proc open {path args} {
    if {[string match /opt/signoff/* [file normalize $path]]} {
        lappend ::opened $path
        error "check_handoff_sdc: opens $path"
    }
    uplevel 1 [list handoff_open $path {*}$args]
}

# Lines of one list that the other lacks
proc missing_from {lines others} {
    set known [dict create]
    foreach line $others { dict set known $line 1 }
    lmap line $lines { if {[dict exists $known $line]} continue; set line }
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Design name and views of a level at one corner, from its settings, which
# are read in an interpreter of their own so that nothing of one level stays
# behind for the next
proc level_views {level corner} {
    set settings [interp create]
    $settings eval [list source flow/platform.tcl]
    $settings eval [list source flow/$level.tcl]
    set design [$settings eval { set design_top }]
    set libs [$settings eval [list liberty_files $corner {RVT LVT SLVT}]]
    if {[$settings eval { llength [info procs macro_liberty_files] }]} {
        lappend libs {*}[$settings eval [list macro_liberty_files $corner]]
    }
    interp delete $settings
    list $design $libs
}

# Constraints as the reader holds them, one command a line, in order. The
# library of a driving cell is left out, because a session with several
# corners names one where a session with one corner names none. So are the
# value and reference pin of an output delay, since the hand-off files count
# those from the ideal edge with the corner's latency taken off; the slacks
# below hold their values.
proc resolved_lines {file} {
    set text [regsub -all {\\\n\s*} [read_file $file] " "]
    set lines {}
    foreach line [split $text \n] {
        if {$line eq "" || [string match #* $line]} continue
        set line [regsub {\-library \S+ } $line ""]
        if {[regexp {^set_output_delay } $line]} {
            set line [regsub {^set_output_delay \S+ } $line "set_output_delay "]
            set line [regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line ""]
        }
        lappend lines $line
    }
    lsort $lines
}

# Messages of a command, which must read cleanly. The printed warnings are
# kept also where the command fails.
proc read_caught {command} {
    set ::read_failed [catch { uplevel #0 $command } ::read_error]
}

proc read_quietly {command} {
    set text ""
    tee -variable text -quiet [list read_caught $command]
    set messages [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $text]
    if {$::read_failed} { lappend messages "error: $::read_error" }
    return $messages
}

foreach level $levels {
    set build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
    set netlist $build/6_final.v
    set spef $build/6_final.spef
    foreach mode $modes {
        foreach corner $corners {
            set name ${level}_${mode}_$corner.sdc
            set sdc [expr {$sdc_dir eq "" ? "$build/handoff/$name" : "$sdc_dir/$name"}]
            set item "$level $mode $corner"
            # Every flavour in use, and at a top the tile's and the SRAMs' views
            lassign [level_views $level $corner] design libs
            set missing [lmap file [concat $libs [list $netlist $spef $sdc]] { if {[file exists $file]} continue; set file }]
            if {[llength $missing]} {
                judge FAIL $item "missing [join $missing {, }]"
                continue
            }
            if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built} [read_file $sdc] found]} {
                judge FAIL $item "$sdc names $found"
            }

            foreach lib $libs { read_liberty $lib }
            read_verilog $netlist
            link_design $design
            set messages [read_quietly [list read_sdc $sdc]]
            lappend messages {*}[read_quietly [list read_spef $spef]]
            set faults {}
            if {[llength $messages]} { lappend faults "messages of the reader: [llength $messages]" }
            if {[procedures_loaded]} { lappend faults "the sign-off's SDC procedures are loaded" }
            foreach file $::sourced { lappend faults "sources $file" }
            foreach file $::opened { lappend faults "opens $file" }
            set ::sourced {}
            set ::opened {}
            if {[llength $faults]} {
                judge FAIL $item "[file tail $sdc] does not read cleanly: [join $faults {, }]"
                foreach message $messages { puts "     $message" }
                ord::clear
                continue
            }
            judge pass $item "read [file tail $sdc] with [file tail $netlist] and [file tail $spef], no warning"

            # Same constraints, as written back, as the source constraints
            set written $out/handoff_${level}_${mode}_$corner.sdc
            write_sdc $written
            set source_file $out/reference_${level}_$mode.sdc
            if {![file exists $source_file]} {
                judge FAIL $item "no $source_file"
            } else {
                set expected [resolved_lines $source_file]
                set found [resolved_lines $written]
                set extra [missing_from $found $expected]
                set lacking [missing_from $expected $found]

                # A port held at 1 may be held at its loads instead, with a
                # false path from it. Where the constants land is compared
                # below.
                set moved {}
                foreach line $lacking {
                    if {[regexp {^set_case_analysis 1 \[get_ports \{(\S+)\}\]$} $line -> port]
                        && "set_false_path -from \[get_ports \{$port\}\]" in $extra} {
                        lappend moved $port
                    }
                }
                set loads [llength [lsearch -all -regexp $extra {^set_case_analysis [01] \[get_pins \{[^\}]+\}\]$}]]
                if {[llength $moved]} {
                    set lacking [lmap line $lacking {
                        if {[regexp {^set_case_analysis 1 \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $moved} continue
                        set line
                    }]
                    set extra [lmap line $extra {
                        if {[regexp {^set_case_analysis [01] \[get_pins \{[^\}]+\}\]$} $line]} continue
                        if {[regexp {^set_false_path -from \[get_ports \{(\S+)\}\]$} $line -> port] && $port in $moved} continue
                        set line
                    }]
                }
                if {[llength $extra] || [llength $lacking]} {
                    judge FAIL $item "written back, commands of the source constraints missing: [llength $lacking],\
                        others: [llength $extra] ([file tail $written] against [file tail $source_file])"
                } elseif {[llength $moved]} {
                    judge pass $item "same [llength $expected] commands as the source constraints, written back,\
                        but [join $moved {, }] held at $loads loads"
                } else {
                    judge pass $item "same [llength $found] commands as the source constraints, written back"
                }
            }

            # Same constants as the source constraints. Only the clock gates
            # and the buffers and inverters of a held port's tree may differ,
            # and only in the source constraints' favour.
            set disabled_file $out/disabled_${level}_$mode.txt
            if {![file exists $disabled_file]} {
                judge FAIL $item "no $disabled_file"
            } else {
                set expected [split [string trim [read_file $disabled_file]] \n]
                set found [disabled_arcs]
                set extra [missing_from $found $expected]
                set lacking [lmap line [missing_from $expected $found] {
                    set cell [get_cells [lindex $line 0]]
                    set lib_cell [get_lib_cells -of_objects $cell]
                    if {[string match ICG* [get_property $cell ref_name]]
                        || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
                    set line
                }]
                if {[llength $extra] || [llength $lacking]} {
                    judge FAIL $item "arcs off by a constant, of the source constraints missing: [llength $lacking],\
                        others: [llength $extra], such as [lindex [concat $lacking $extra] 0]"
                } else {
                    judge pass $item "same [llength $found] arcs off by a constant as the source constraints,\
                        but for clock gates and buffers"
                }
            }

            # Same slacks as the source constraints
            set figures [slack_figures ""]
            if {![dict exists $reference $item]} {
                judge FAIL $item "no reference slacks"
                ord::clear
                continue
            }
            set flow [dict get $reference $item]
            set gap 0.0
            set apart {}
            dict for {name value} $figures {
                set expected [dict get $flow $name]
                if {$value eq "none" || $expected eq "none"} {
                    if {$value ne $expected} { lappend apart "$name $value against $expected" }
                    continue
                }
                set gap [expr {max($gap, abs($value - $expected))}]
                if {abs($value - $expected) > $limit} { lappend apart [format "%s %.2f against %.2f" $name $value $expected] }
            }
            set summary [format "setup %s (in %s, out %s), hold %s (in %s, out %s) ps" \
                {*}[lmap name {setup setup_inputs setup_outputs hold hold_inputs hold_outputs} {
                    set value [dict get $figures $name]
                    if {$value eq "none"} { string cat none } else { format %+.1f $value }
                }]]
            if {[llength $apart]} {
                judge FAIL $item "$summary; off the source constraints: [join $apart {, }]"
            } else {
                judge pass $item [format "%s, within %.3f ps of the source constraints" $summary $gap]
            }
            ord::clear
        }
    }
}

if {$failures} {
    puts "check_handoff_sdc: $failures failed"
    exit 1
}
puts "check_handoff_sdc: all passed"
