# Synthesis of one level with gatesyn; make passes the level through the environment

set level $::env(LEVEL)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source flow/platform.tcl
source flow/$level.tcl

set_thread_count $::env(THREADS)

# Libraries
read_liberty -dont_use $dont_use_cells [liberty_files SS $synth_vts]
# Hard macros go last, since the first library sets the time unit.
if {[llength [info procs macro_liberty_files]]} {
    read_liberty [macro_liberty_files SS]
}
read_lef $tech_lef
read_lef [cell_lef_files $synth_vts]
set_tie_cells -high $tie_high -low $tie_low

# Design
# A hardened level stays an instance, timed by its Liberty.
set blackbox_options {}
if {[info exists hard_blocks]} {
    foreach block $hard_blocks { lappend blackbox_options -blackbox $block }
}
# Parameter overrides for a sizing run, as NAME=VALUE words
set parameter_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) { lappend parameter_options -parameter $setting }
}
# Module hierarchy, for the report by unit only. Logic is still optimized
# across module borders and grouped into the modules afterwards, so the totals
# equal those of the flow's flat netlist.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$blackbox_options {*}$parameter_options {*}$::env(SYNTH_RTL)

# Every register of the RTL keeps its own flop, with the stored value in the
# source's polarity, so that equivalence and scan see the registers as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The mode constraints read the periods from constraints/periods.tcl.
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort $synth_effort

file mkdir $out
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist $out/1_synth.v
