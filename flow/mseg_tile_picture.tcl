# Layout picture of the tile: pipeline steps by register name and highlight
# colour, without labels

set picture_wire_color #404040
set picture_spare_color indigo
set picture_spare_size 20

set picture_units {
    payload   purple  none {stage?_payload* stage?_kind* stage?_inlier*}
    shadow    cyan    none {shadow_* load_pending*}
    rotate    red     none {rotate_hypothesis* g_row*stage3_* g_row*stage4_*}
    translate blue    none {translate_* g_row*stage5_*}
    square    yellow  none {g_row*stage6_*}
    compare   green   none {stage7_distance* compare_* inlier_count* valid* mark*}
}

set picture_macro_colors {}
set picture_macro_labels {}
