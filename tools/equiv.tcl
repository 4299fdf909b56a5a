# laypnr: netlist of a placed stage and the Liberty list for tools/equiv.sh

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

set liberty [open $::env(EQUIV_LIBERTY) w]
puts $liberty [join [liberty_files SS $pnr_vts] "\n"]
close $liberty

if {![info exists ::env(STAGE)]} { exit }

read_db build/$level/$::env(STAGE).odb

# Taps, fill and decaps have supply pins alone and no Liberty model, so they
# are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
