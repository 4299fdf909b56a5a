# Picture of a routed level from its DEF, for the documents

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
if {[llength [info procs macro_lef_files]]} {
    foreach lef [macro_lef_files] { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Fill and taps hide the rows, so they are left out of the picture.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {DECAP*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -width $picture_width $::env(PICTURE)
