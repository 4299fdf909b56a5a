# ASAP7 views and cells for every stage; plain Tcl, read by synthesis too

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, by their suffix in cell names
set vt_tags {RVT R LVT L SLVT SL}

proc liberty_files {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit ships two fast RVT SIMPLE files; the older one matches the
            # other corners' cell set and is the one sign-off reads.
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc cell_lef_files {vts} {
    global lef_dir vt_tags
    lmap vt $vts { string cat $lef_dir/asap7sc7p5t_28_ [dict get $vt_tags $vt] _1x_220121a.lef }
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl

# Cells
set site asap7sc7p5t
set row_height 0.270
set rail_width 0.018
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx4_ASAP7_75t_R

# The smallest drives crowd the pins (the kit's own bar). The flops with a Q
# pin have no scan twin, and scan flops, clock gates and latches come in by
# hand.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*
}

# Track pitches of the routing layers (um)
set track_pitch {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set track_offset {M2 0.009 M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}

# Scan twins, by the flop's name without its flavour suffix
set scan_twins {
    DFFHQNx1_ASAP7_75t SDFHx1_ASAP7_75t
    DFFHQNx2_ASAP7_75t SDFHx2_ASAP7_75t
    DFFHQNx3_ASAP7_75t SDFHx3_ASAP7_75t
    DFFHQx4_ASAP7_75t SDFHx4_ASAP7_75t
    DFFLQNx1_ASAP7_75t SDFLx1_ASAP7_75t
    DFFLQNx2_ASAP7_75t SDFLx2_ASAP7_75t
    DFFLQNx3_ASAP7_75t SDFLx3_ASAP7_75t
    DFFLQx4_ASAP7_75t SDFLx4_ASAP7_75t
}
