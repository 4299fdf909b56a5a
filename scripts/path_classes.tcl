# Worst paths of a level grouped by class: the register groups at each end,
# cell against wire delay, clock skew and clock gates. One corner a session:
# setup at SS, hold at FF, in the functional mode. The routed level is read
# with its extracted parasitics; an earlier stage (PATH_STAGE, such as
# 3_2_detail_place) is read on wires estimated from placement, with the clock
# ideal before the tree.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl

set level $::env(LEVEL)
set corner $::env(PATH_CORNER)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
set out [expr {[info exists ::env(PATH_OUT)] ? $::env(PATH_OUT) : "build/own_checks/path_classes"}]
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "6_final"}]
set routed [expr {$stage eq "6_final"}]
set side [dict get {SS max FF min} $corner]
file mkdir $out

set inputs [list build/$level/$stage.odb]
if {$routed} { lappend inputs build/$level/6_final.spef }
foreach file $inputs {
    if {![file exists $file]} {
        puts "path_classes: no $file"
        exit 1
    }
}
read_db build/$level/$stage.odb
foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
if {[llength [info procs macro_liberty_files]]} {
    foreach lib [macro_liberty_files $corner] { read_liberty $lib }
}
if {$routed} {
    read_spef build/$level/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/$level/func.sdc
} else {
    set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
    read_sdc constraints/$level/func.sdc
    source $rc_tcl
    estimate_parasitics -placement
}

# A register's group is its name without bit index and flop suffix
proc group_of {pin} {
    if {[get_property $pin is_port]} {
        return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\$.*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

proc gated {clock_pin} {
    if {[get_property $clock_pin is_port]} { return 0 }
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}

set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    puts "path_classes: no paths"
    exit 1
}

set tag [expr {$routed ? "" : "_$stage"}]
set rows [open $out/${level}${tag}_$corner.tsv w]
puts $rows [join {slack_ps start end start_group end_group cell_ps wire_ps skew_ps start_gated end_gated} \t]
set groups {}
foreach end $ends {
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [[lindex $points end] pin]
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            lassign $previous last_pin last_arrival
            set step [expr {($arrival - $last_arrival) * 1e12}]
            set same [expr {![get_property $pin is_port] && ![get_property $last_pin is_port]
                && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $last_pin]]}]
            if {$same} { set cell [expr {$cell + $step}] } else { set wire [expr {$wire + $step}] }
        }
        set previous [list $pin $arrival]
    }
    set slack [expr {[$end slack] * 1e12}]
    set skew [expr {[$end clk_skew] * 1e12}]
    set start_gated [gated $start_pin]
    set end_clock_pin ""
    if {![get_property $end_pin is_port]} {
        set end_clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_clock == 1"] 0]
    }
    set end_gated [expr {$end_clock_pin ne "" && [gated $end_clock_pin]}]
    set key "[group_of $start_pin] -> [group_of $end_pin]"
    puts $rows [join [list [format %.1f $slack] [get_full_name $start_pin] [get_full_name $end_pin] \
        [group_of $start_pin] [group_of $end_pin] [format %.1f $cell] [format %.1f $wire] [format %.1f $skew] \
        $start_gated $end_gated] \t]
    dict lappend groups $key [list $slack $cell $wire $skew $start_gated $end_gated]
}
close $rows

# One line a class, worst first
set summary [open $out/${level}${tag}_${corner}_classes.txt w]
puts $summary [format "%-8s %5s %8s %8s %8s %8s %6s  %s" check ends worst_ps cell_ps wire_ps skew_ps gated class]
set lines {}
dict for {key members} $groups {
    set worst [tcl::mathfunc::min {*}[lmap member $members { lindex $member 0 }]]
    set size [llength $members]
    set means {}
    foreach index {1 2 3} {
        lappend means [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member $index }]] / $size}]
    }
    set gated_ends [tcl::mathop::+ {*}[lmap member $members { expr {[lindex $member 4] || [lindex $member 5]} }]]
    lappend lines [list $worst [format "%-8s %5d %8.1f %8.1f %8.1f %8.1f %6d  %s" \
        [dict get {max setup min hold} $side] $size $worst {*}$means $gated_ends $key]]
}
foreach line [lsort -real -index 0 $lines] { puts $summary [lindex $line 1] }
close $summary
puts "path_classes: $level $stage $corner, [llength $ends] endpoints, worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] ps"
