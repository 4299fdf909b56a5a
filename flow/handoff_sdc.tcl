# Hand-off constraints of a routed level, one file a mode that reads alone

source flow/common.tcl
source flow/backend.tcl

# An ECO's routed layout lies in a folder of its own.
if {[info exists ::env(LEVEL_BUILD)]} { set build $::env(LEVEL_BUILD) }

set out $build/handoff
file mkdir $out

# Routed layout at both corners
# The wires are read before the constraints, so that the port reference is
# chosen on the extracted clock tree, and again after them, because a port
# load set later is timed wrongly until then.
set ::clock_tree_built 1
read_db $build/6_final.odb
set read {}
foreach corner $scene_corners {
    foreach lib [scene_liberty_files $corner] {
        if {$lib ni $read} { read_liberty $lib }
        lappend read $lib
    }
}
foreach mode $modes { set_mode $mode }
foreach mode $modes {
    foreach corner $scene_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [scene_liberty_files $corner]
    }
}
source $rc_tcl
read_spef $build/6_final.spef
foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }
read_spef $build/6_final.spef

# Reference pin of each clock as the constraints resolved it
proc reference_pins {mode} {
    global out
    set resolved $out/resolved_$mode.sdc
    write_sdc -mode $mode $resolved
    set channel [open $resolved]
    set text [read $channel]
    close $channel
    file delete $resolved
    set delays [regexp -all -line {^set_(?:input|output)_delay } $text]
    set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin } $text]
    if {$delays != $referenced} { error "handoff_sdc: $mode has [expr {$delays - $referenced}] port delays without a reference pin" }
    set pins {}
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict lappend pins $clock $pin
    }
    dict for {clock found} $pins {
        set found [lsort -unique $found]
        if {[llength $found] != 1} { error "handoff_sdc: $mode gives $clock the reference pins $found" }
        dict set pins $clock [lindex $found 0]
    }
    return $pins
}

# Clock arrival at a pin, midway between early and late, as the port budgets
# count it
proc pin_arrival {scene pin clock} {
    lassign [pin_arrival_range $scene $pin $clock] early late
    expr {($early + $late) / 2}
}

proc pin_arrival_range {scene pin clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at $pin in $scene"
    }
    list $early $late
}

proc reference_comment {mode clock pin} {
    global scene_corners
    set means {}
    set arrivals {}
    foreach corner $scene_corners {
        lappend means [format "%.1f ps at %s" [mean_clock_arrival $clock ${mode}_$corner] $corner]
        lappend arrivals [format %.1f [pin_arrival ${mode}_$corner $pin $clock]]
    }
    set text "Port delays count from the mean arrival of $clock at the registers, which is [join $means { and }]\
        in the routed layout. The reference pin is the register clock pin nearest that mean at both corners\
        (its clock arrives at [join $arrivals { and }] ps)."
    wrap_comment $text
}

proc wrap_comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
}

# Clock latency at the reference pin as the layout tool takes it when the pin
# stands for an outside register that captures an output: early with the
# credit for the shared tree for setup, late less that credit for hold. Each
# output port keeps the value of its worst path: the least for setup and the
# greatest for hold.
proc output_latencies {scene} {
    set latencies {}
    foreach {side keep} {max min min max} {
        foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 20] {
            if {![$path_end is_output_delay]} continue
            set port [get_full_name [$path_end pin]]
            set latency [sta::time_sta_ui [expr {[$path_end target_clk_delay] + [$path_end check_crpr]}]]
            if {[dict exists $latencies $side $port]} {
                set latency [tcl::mathfunc::$keep $latency [dict get $latencies $side $port]]
            }
            dict set latencies $side $port $latency
        }
    }
    return $latencies
}

# Ports by their latency, most ports first. A port without a timed path joins
# the largest group.
proc latency_groups {side ports} {
    global latencies
    set groups {}
    set untimed {}
    foreach port $ports {
        if {[dict exists $latencies $side $port]} {
            dict lappend groups [format %.3f [dict get $latencies $side $port]] $port
        } else {
            lappend untimed $port
        }
    }
    if {![dict size $groups]} { error "handoff_sdc: no timed path to any of $ports" }
    set ordered [lsort -integer -decreasing -index 0 [lmap {value members} $groups { list [llength $members] $value $members }]]
    lset ordered 0 2 [concat [lindex $ordered 0 2] $untimed]
    lmap group $ordered { lrange $group 1 2 }
}

# Port names with every complete bus written as NAME[*]
proc port_pattern {ports} {
    set names {}
    set buses {}
    foreach port [lsort -dictionary $ports] {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
            if {$bus ni $buses} { lappend buses $bus }
            dict lappend members $bus $port
        } else {
            lappend names $port
        }
    }
    foreach bus $buses {
        if {[llength [dict get $members $bus]] == [llength [get_ports "$bus\[*\]"]]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names {*}[dict get $members $bus]
        }
    }
    return $names
}

proc latency_comment {corner pin clock} {
    global mode latencies
    lassign [pin_arrival_range ${mode}_$corner $pin $clock] early late
    set values {}
    foreach side {max min} {
        set groups [latency_groups $side [dict keys [dict get $latencies $side]]]
        set text "[lindex $groups 0 0] ps for -$side"
        foreach group [lrange $groups 1 end] {
            append text " ([lindex $group 0] ps for [join [port_pattern [lindex $group 1]]])"
        }
        lappend values $text
    }
    wrap_comment "Output delays count from the ideal clock edge, and the clock latency at the reference\
        pin at $corner is taken off each budget: [join $values { and }]. That is the pin's early arrival\
        ([format %.1f $early] ps) for setup and its late arrival ([format %.1f $late] ps) for hold, as the\
        layout tool takes a capture clock, with its credit for the tree that the pin shares with the port's\
        register. Timing tools built on OpenSTA take the late arrival for setup and the early one for hold\
        with no credit, so with the reference pin they read output slacks up to the pin's spread too high."
}

# Source constraints made to stand alone
# Files of the project are inlined and their variables written out. The
# procedure's port reference becomes the resolved pin, and the clock is
# propagated, as behind the tree.
proc substitute {text} {
    global values
    set result ""
    while {[regexp -indices {(?:\{\*\})?\$(\w+)} $text match name]} {
        set key [string range $text {*}$name]
        if {![dict exists $values $key]} { error "handoff_sdc: \$$key has no value" }
        append result [string range $text 0 [lindex $match 0]-1] [dict get $values $key]
        set text [string range $text [lindex $match 1]+1 end]
    }
    append result $text
}

# Loads of a port's net past its buffers and inverters, each with the level
# that a constant on the port gives it, and the clock gates' pins among them
proc port_loads {port value} {
    set loads {}
    set gates {}
    set queue [list [list [get_nets -of_objects [get_ports $port]] $value]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set next [expr {[get_property $lib_cell is_inverter] ? !$level : $level}]
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend queue [list [get_nets -of_objects $output] $next]
                }
            } elseif {[string match ICG* [get_property $cell ref_name]]} {
                lappend gates [list [get_full_name $pin] $level]
            } else {
                lappend loads [list [get_full_name $pin] $level]
            }
        }
    }
    list $loads $gates
}

proc flush_command {text} {
    global output pending
    lappend output {*}$pending $text
    set pending {}
}

proc resolve_command {command} {
    global mode corner pins values pending reference_seen propagated

    if {[regexp {^source\s+(\S+)$} $command -> path]} {
        if {$path eq "/opt/signoff/sdc.tcl"} {
            set reference_seen 1
        } elseif {[string match constraints/* $path] && [file exists $path]} {
            resolve_file $path
        } else {
            error "handoff_sdc: sources $path, which the hand-off can't carry"
        }
        return
    }

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
        if {!$reference_seen || ![dict exists $pins $clock]} { error "handoff_sdc: no resolved reference pin for $clock" }
        set pin [dict get $pins $clock]
        if {!$propagated} {
            lappend pending "# The clock is timed through its routed tree."
            flush_command "set_propagated_clock \[get_clocks $clock\]"
            set propagated 1
            lappend pending ""
        }
        lappend pending {*}[reference_comment $mode $clock $pin] ""
        lappend pending {*}[latency_comment $corner $pin $clock]
        dict set values $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
        return
    }

    if {[regexp {^set\s+(\w+)\s+(.+)$} $command -> name value]} {
        set value [substitute $value]
        # A budget worked out from the period is written as its number.
        if {[regexp {^\[expr \{([-+*/ .0-9()]+)\}\]$} $value -> formula]} { set value [expr $formula] }
        dict set values $name $value
        return
    }

    # The tree is built in the routed layout, so only the branch for it stays,
    # with a comment of its own.
    if {[regexp {^if\y} $command]} {
        if {[llength $command] != 3 || ![string match *::clock_tree_built* [lindex $command 1]]} {
            error "handoff_sdc: can't resolve $command"
        }
        set pending [lsearch -all -inline -not -glob $pending #*]
        lappend pending "# The clock is timed through its routed tree."
        foreach line [split [string trim [lindex $command 2]] \n] {
            resolve_command [string trim $line]
        }
        return
    }

    # A port held at 1 that reaches a clock gate's test pin is held at its
    # loads instead, without the gates.
    if {[regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]$} [substitute $command] -> value port]} {
        lassign [port_loads $port $value] loads gates
        if {[llength [lsearch -all -index 1 $gates 1]]} {
            hold_at_loads $port $loads
            return
        }
    }

    if {[regexp {^(proc|foreach|for|while|eval|uplevel|namespace)\y} $command]} {
        error "handoff_sdc: can't resolve $command"
    }
    if {[string match set_propagated_clock* $command]} { set propagated 1 }
    set command [substitute $command]
    if {[regexp {^set_output_delay\y.*-reference_pin} $command]} {
        output_delay_from_edge $command
        return
    }
    flush_command $command
}

# An output delay against the reference pin becomes one against the ideal
# edge, one command for each latency among its ports.
proc output_delay_from_edge {command} {
    set pattern {^set_output_delay -clock (\S+) -reference_pin \[get_pins \{[^\}]+\}\] -(max|min) ([-0-9.]+) (\[get_ports .+\])$}
    if {![regexp $pattern $command -> clock side budget selection]} {
        error "handoff_sdc: can't resolve $command"
    }
    set groups [latency_groups $side [lmap port [subst $selection] { get_full_name $port }]]
    foreach group $groups {
        lassign $group latency ports
        if {[llength $groups] > 1} { set selection "\[get_ports {[join [port_pattern $ports]]}\]" }
        flush_command [format "set_output_delay -clock %s -%s %.3f %s" $clock $side [expr {$budget - $latency}] $selection]
    }
}

proc hold_at_loads {port loads} {
    global pending
    lappend pending {*}[wrap_comment "Timing tools built on OpenSTA drop a clock gate's rising CLK to GCLK arc\
        while its SE pin is a constant 1, because the kit's view gives that arc no condition beside two\
        conditional falling arcs. So $port is held at its loads past the buffers, the clock gates' SE pins\
        are left out, and no path from the port is timed, as under a constant."]
    flush_command "set_false_path -from \[get_ports $port\]"
    foreach level {0 1} {
        set pins [lmap load $loads { if {[lindex $load 1] != $level} continue; lindex $load 0 }]
        if {![llength $pins]} continue
        flush_command "set_case_analysis $level \[get_pins {\\\n    [join [lsort $pins] " \\\n    "]}\]"
    }
}

proc resolve_file {path} {
    global pending sources
    lappend sources $path
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
    set command ""
    foreach line $lines {
        if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} {
            lappend pending [string trim $line]
            continue
        }
        append command $line \n
        if {[info complete $command]} {
            resolve_command [string trim $command]
            set command ""
        }
    }
    if {$command ne ""} { error "handoff_sdc: $path ends inside a command" }
}

set units "-time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"

# One file a mode and corner, since the output delays carry the corner's
# clock latency
foreach mode $modes {
    set pins [reference_pins $mode]
    foreach corner $scene_corners {
        set latencies [output_latencies ${mode}_$corner]
        set values {}
        set output {}
        set pending {}
        set sources {}
        set reference_seen 0
        set propagated 0
        resolve_file constraints/$level/$mode.sdc
        lappend output {*}$pending

        # Nothing of the sign-off's procedures or of the flow's variables may be
        # left, and no output delay on the reference pin.
        foreach line $output {
            if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|^\s*source\y|\{\*\}} $line]
                || [regexp {^set_output_delay\y.*-reference_pin} $line]} {
                error "handoff_sdc: unresolved line in $mode: $line"
            }
        }
        if {!$propagated} { error "handoff_sdc: the clock of $mode is not propagated" }

        set file $out/${level}_${mode}_$corner.sdc
        set channel [open $file w]
        puts $channel "# Generated by flow/handoff_sdc.tcl from [join $sources { and }] on the routed\
            $build/6_final.odb for the $corner corner; do not edit"
        puts $channel "set_units $units"
        puts $channel ""
        puts $channel [join $output \n]
        close $channel
        puts "handoff_sdc: $file, reference [dict values $pins]"
    }
}
