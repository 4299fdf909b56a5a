# Parasitics of a metal ECO's final DEF, extracted as sign-off extracts them

source flow/common.tcl

set build $::env(LEVEL_BUILD)

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
foreach lef [macro_lef_files] { read_lef $lef }
read_def $build/6_final.def

# The technology LEF gives the cuts no resistance, so each via layer takes the
# platform's value (kilohms there, ohms here), as sign-off's extraction does.
set cuts 0
set rc_file [open $rc_tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {!$cuts} { error "eco_extract: no via resistance in $rc_tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
