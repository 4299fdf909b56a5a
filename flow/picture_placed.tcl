# Picture of a placed level from its DEF: cells, macros and pins

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
if {[llength [info procs macro_lef_files]]} {
    foreach lef [macro_lef_files] { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Cells are drawn by their M1 shapes. The supply grid, the upper layers and
# the regions would cover them, so those stay out of the picture.
set options {{Nets/Power false} {Nets/Ground false} {Misc/Regions false}}
foreach layer {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} { lappend options [list Layers/$layer false] }
set words {}
foreach option $options { lappend words -display_option $option }
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$words $::env(PICTURE)
