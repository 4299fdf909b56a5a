# Sessions, reports and repairs shared by the stages from the clock tree on

# Every mode at the slow and the fast corner in one session
proc read_scenes {stage} {
    global build level modes pnr_vts scene_corners rc_tcl
    read_db $build/$stage.odb
    foreach corner $scene_corners {
        foreach lib [liberty_files $corner $pnr_vts] { read_liberty $lib }
    }

    # The scenes come before the constraints, so that the port budgets find
    # the mean clock arrival at every corner.
    foreach mode $modes { set_mode $mode }
    foreach mode $modes {
        foreach corner $scene_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [liberty_files $corner $pnr_vts]
        }
    }
    foreach mode $modes { read_sdc -mode $mode constraints/$level/$mode.sdc }
    source $rc_tcl
}

# Worst slacks of every scene, one line each
proc report_scenes {file} {
    global modes scene_corners
    set out [open $file w]
    foreach mode $modes {
        foreach corner $scene_corners {
            set scene ${mode}_$corner
            puts $out [format "%-9s wns_ps %8.1f tns_ps %9.1f hold_ps %7.1f hold_tns_ps %9.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    close $out
}

# Hold repair with the delay buffers alone, then every buffer free again
proc repair_hold {} {
    global hold_buffers hold_margin
    set_dont_use BUF*
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use BUF*
}
