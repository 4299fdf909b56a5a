# Slack at the SRAM macros' pins by pin class, one corner a session: setup at
# SS, hold at FF, in both modes. Exits 1 where an input pin misses the margin
# of the specification (Timing, SRAM macro pins).

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mseg"}]
source flow/platform.tcl
source flow/$level.tcl

set corner $::env(SRAM_CORNER)
set top_build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "6_final"}]
set out [expr {[info exists ::env(SRAM_OUT)] ? $::env(SRAM_OUT) : "build/own_checks/sram_pins"}]
file mkdir $out

# Margins beyond the clock uncertainty (ps)
set setup_margin_sram 20
set hold_margin_sram 10

set side [dict get {SS max FF min} $corner]
set modes {func shift}
set macros [lmap unit [concat $point_macros [list $label_macro]] { string cat $unit .u_ram }]
set classes {
    address    {addr_in*}
    write_data {wd_in*}
    enables    {ce_in we_in}
    read_data  {rd_out*}
}

foreach file [list $top_build/$stage.odb $top_build/6_final.spef] {
    if {![file exists $file]} {
        puts "check_sram_pins: no $file"
        exit 1
    }
}

set failures 0
set table [open $out/sram_pins_$corner.txt w]
puts $table [format "%-6s %-5s %-18s %-11s %10s  %s" corner mode macro class slack_ps worst_pin]
foreach mode $modes {
    read_db $top_build/$stage.odb
    foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
    foreach lib [macro_liberty_files $corner] { read_liberty $lib }
    read_spef $top_build/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/$level/$mode.sdc

    foreach macro $macros {
        dict for {class patterns} $classes {
            set pins {}
            foreach pattern $patterns { lappend pins {*}[get_pins $macro/$pattern] }
            if {![llength $pins]} {
                puts "check_sram_pins: FAIL, no pins $macro/$patterns"
                exit 1
            }
            set worst ""
            set worst_pin ""
            foreach pin $pins {
                set slack [get_property $pin slack_$side]
                if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
            }
            if {$worst eq ""} {
                puts $table [format "%-6s %-5s %-18s %-11s %10s  %s" $corner $mode $macro $class untimed -]
                if {$class ne "read_data" && $mode eq "func"} {
                    puts "check_sram_pins: FAIL, $macro $class untimed in $mode at $corner"
                    incr failures
                }
                continue
            }
            puts $table [format "%-6s %-5s %-18s %-11s %10.1f  %s" $corner $mode $macro $class $worst $worst_pin]
            if {$class ne "read_data"} {
                set limit [expr {$side eq "max" ? $setup_margin_sram : $hold_margin_sram}]
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set verdict [expr {$worst >= $limit ? "pass" : "FAIL"}]
                if {$verdict eq "FAIL"} { incr failures }
                if {$verdict eq "FAIL" || $mode eq "func"} {
                    puts [format "%-4s %s %s %s %s at %s: %.1f ps, margin %d ps (%s)" $verdict $check \
                        $mode $macro $class $corner $worst $limit $worst_pin]
                }
            }
        }
    }
    ord::clear
}
close $table
puts "check_sram_pins: $corner of $top_build/$stage, table in $out/sram_pins_$corner.txt"
exit [expr {$failures > 0}]
