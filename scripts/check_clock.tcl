# Insertion delay and skew of a level's clock tree, from the clock pin to
# every register, at the slow and the fast corner. Exits 1 on a miss.

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

set def [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/$level/6_final.def"}]
if {![file exists $def]} {
    puts "check_clock: no layout $def"
    exit 1
}

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
read_def $def
foreach corner $scene_corners {
    foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
}
set_mode func
foreach corner $scene_corners {
    define_scene func_$corner -mode func -liberty [liberty_files $corner $pnr_vts]
}
set ::clock_tree_built 1
read_sdc -mode func constraints/$level/func.sdc
source $rc_tcl

# Routed wires are extracted, placed ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # The timer sees an extraction only once it is read back as SPEF.
    set spef [file rootname $def].check_clock.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

set failures 0
proc judge {ok item detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# Arrival of the rising clock edge at each register, midway between the early
# and the late derate, so that on-chip variation is left to the timing checks
# and the figures are those of the tree itself.
set pins [all_registers -clock_pins]
if {![llength $pins]} {
    puts "check_clock: no registers"
    exit 1
}
puts "check_clock: [llength $pins] registers, $wires wires, $def"
foreach corner $scene_corners {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene func_$corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts "check_clock: no rising clock arrival at [get_full_name $pin]"
            exit 1
        }
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    judge [expr {$latest <= $clock_insertion_limit}] insertion_$corner \
        [format "%.1f ps at %s, limit %d, aim %d" $latest $latest_pin $clock_insertion_limit $clock_insertion_aim]
    judge [expr {$skew <= $clock_skew_limit}] skew_$corner \
        [format "%.1f ps (%.1f to %.1f, earliest %s), limit %d, aim %d" $skew $earliest $latest $earliest_pin \
            $clock_skew_limit $clock_skew_aim]
}

if {$failures} {
    puts "check_clock: $failures failed"
    exit 1
}
puts "check_clock: all passed"
