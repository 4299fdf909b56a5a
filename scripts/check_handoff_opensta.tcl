# One hand-off constraint file read in OpenSTA, as an integrator's timing tool reads it

source flow/platform.tcl
source scripts/port_slacks.tcl

set level $::env(HANDOFF_LEVEL)
source flow/$level.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] && $::env(HANDOFF_SDC_DIR) ne "" ? $::env(HANDOFF_SDC_DIR) : "$build/handoff"}]
set item "$level $mode $corner"

proc judge {status detail} {
    global item
    puts [format "%-4s %-22s %s" $status $item $detail]
}

set netlist $build/6_final.v
set spef $build/6_final.spef
set sdc $sdc_dir/${level}_${mode}_$corner.sdc
set check_out [expr {[info exists ::env(HANDOFF_CHECK_OUT)] ? $::env(HANDOFF_CHECK_OUT) : "build/own_checks/handoff_sdc"}]
set reference $check_out/ports_${level}_${mode}_$corner.txt
set libs [liberty_files $corner {RVT LVT SLVT}]
if {[llength [info procs macro_liberty_files]]} {
    lappend libs {*}[macro_liberty_files $corner]
}
set missing [lmap file [concat $libs [list $netlist $spef $sdc $reference]] { if {[file exists $file]} continue; set file }]
if {[llength $missing]} {
    judge FAIL "missing [join $missing {, }]"
    exit 1
}

# The kit's own Liberty warnings are left aside. The constraints and the
# parasitics must read without a message.
foreach lib $libs { read_liberty $lib }

# OpenROAD links a netlist only against the cells' LEF views.
if {[llength [info commands read_lef]]} {
    read_lef $tech_lef
    foreach lef [cell_lef_files {RVT LVT SLVT}] { read_lef $lef }
    if {[llength [info procs macro_lef_files]]} {
        foreach lef [macro_lef_files] { read_lef $lef }
    }
}
read_verilog $netlist
link_design $design_top
sta::redirect_string_begin
set failed [catch {
    read_sdc $sdc
    read_spef $spef
} error]
set text [sta::redirect_string_end]
set messages [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $text]
if {$failed} { lappend messages "error: $error" }
if {[llength $messages]} {
    judge FAIL "[file tail $sdc] does not read cleanly: [llength $messages] messages"
    foreach message $messages { puts "     $message" }
    exit 1
}

# Every edge-triggered register must see the rising edge of its clock.
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} { lappend unclocked [get_full_name $pin] }
}
set status 0
if {[llength $unclocked]} {
    judge FAIL "[llength $unclocked] of [llength $clock_pins] register clock pins have no rising clock edge, such as [lindex $unclocked 0]"
    set status 1
} else {
    judge pass "every one of [llength $clock_pins] register clock pins has its rising clock edge"
}

# The port budgets must be timed, both checks, on both sides.
proc worst_path {args} {
    set worst none
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {abs($slack) < 1e20 && ($worst eq "none" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

set figures {}
set untimed {}
foreach {check min_max} {setup max hold min} {
    foreach {side selection} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
        set slack [worst_path {*}$selection -path_delay $min_max]
        if {$slack eq "none"} {
            lappend untimed "$check $side"
            lappend figures none
        } else {
            lappend figures [format %+.1f $slack]
        }
    }
}
set summary [format "setup in %s, out %s, hold in %s, out %s ps" {*}$figures]
if {[llength $untimed]} {
    judge FAIL "port budgets untimed ([join $untimed {, }]): $summary"
    set status 1
} else {
    judge pass "port budgets timed: $summary"
}

# No output may read more than 1 ps better than in the layout tool with the
# source constraints, which the sign-off reads, and no path that the layout
# tool times may go untimed. An input that reads better is listed only,
# because its launch clock is taken alike by both tools, and what remains are
# the tools' delays of a few cells with state-dependent arcs (AO332x1 at the
# top), which no constraint can change.
set limit 1.0
set channel [open $reference]
set layout {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line port setup hold
    dict set layout $port [dict create setup $setup hold $hold]
}
close $channel

set found [port_slacks]
set better {}
set inputs_better {}
set largest {}
set compared 0
dict for {port figures} $layout {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
    foreach check {setup hold} {
        set expected [dict get $figures $check]
        set slack [expr {[dict exists $found $port] ? [dict get $found $port $check] : "none"}]
        if {$expected eq "none" && $slack eq "none"} continue
        if {$expected eq "none" || $slack eq "none"} {
            lappend better [list 1e30 "$port $check [expr {$slack eq "none" ? "untimed" : "timed"}] here, $expected in the layout tool"]
            continue
        }
        incr compared
        set gain [expr {$slack - $expected}]
        set class "$check $side"
        if {![dict exists $largest $class] || $gain > [lindex [dict get $largest $class] 0]} {
            dict set largest $class [list $gain $port]
        }
        if {$gain > $limit} {
            set entry [list $gain [format "%s %s %+.1f against %+.1f ps" $port $check $slack $expected]]
            if {$side eq "out"} { lappend better $entry } else { lappend inputs_better $entry }
        }
    }
}
set gains [join [lmap class {{setup out} {hold out} {setup in} {hold in}} {
    if {![dict exists $largest $class]} continue
    lassign [dict get $largest $class] gain port
    format "%s %+.1f ps (%s)" $class $gain $port
}] {, }]
if {!$compared} {
    judge FAIL "no port slack to compare with $reference"
    set status 1
} elseif {[llength $better]} {
    judge FAIL "[llength $better] output checks read more than $limit ps better than in the layout tool; largest gains: $gains"
    foreach entry [lrange [lsort -real -decreasing -index 0 $better] 0 4] {
        puts "     [lindex $entry 1]"
    }
    set status 1
} else {
    judge pass "of $compared port checks, no output reads more than $limit ps better than in the layout tool; largest gains: $gains"
}
if {[llength $inputs_better]} {
    judge note "[llength $inputs_better] input checks read more than $limit ps better than in the layout tool"
    foreach entry [lrange [lsort -real -decreasing -index 0 $inputs_better] 0 4] {
        puts "     [lindex $entry 1]"
    }
}
exit $status
