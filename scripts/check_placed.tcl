# Placed level against its constraints and supplies; exits 1 on any failure.
# Usage: LEVEL=mseg_tile STAGE=3_2_detail_place, run by the layout tool (see tools/)

source flow/common.tcl

set stage 3_2_detail_place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "pass %-28s %s" $name $detail]
    } else {
        puts [format "FAIL %-28s %s" $name $detail]
        incr failures
    }
}

# An SDC query that matches nothing is only a warning to the timer, so the
# queries raise an error here instead.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [original_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

foreach mode $modes {
    read_stage $stage
    set ::unmatched {}
    read_mode $mode
    verdict "sdc_matches/$mode" [expr {[llength $::unmatched] == 0}] \
        "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 4]"

    estimate_parasitics -placement
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    set text [sta::redirect_string_end]
    set lines [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    verdict "constrained/$mode" [expr {[llength $lines] == 0}] \
        "[llength $lines] lines from check_setup [lrange $lines 0 3]"
    ord::clear
}

read_stage $stage
set block [ord::get_db_block]

# Legal placement
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# Macros inside the core and on their rows or the manufacturing grid
set core [$block getCoreArea]
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend outside [$inst getName]
    }
}
verdict macros [expr {[llength $outside] == 0}] "[llength $outside] macros outside the core or not fixed $outside"

# Every supply pin on its net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their nets [lrange $loose 0 4]"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict "grid/$net" $ok [expr {$ok ? "connected" : $message}]
}

puts "check_placed $level $stage: $failures failed"
exit [expr {$failures ? 1 : 0}]
