# Scoring tile settings, by stage

set design_top mseg_tile
set modes {func shift}

# Threshold flavours
# Synthesis maps to RVT and LVT alone. The layout stages also load SLVT, which
# setup repair takes only on the paths that need it and hold repair for its
# delay cells, within the specification's limit of 28% of the cells.
set synth_vts {RVT LVT}
set pnr_vts {RVT LVT SLVT}
set slvt_limit 0.28

# Synthesis
set synth_effort medium

# Floorplan
set core_utilization 0.58
set aspect_ratio 1.6
set pin_layer M4
set clock_pin_layer M5
set pin_edge_margin 2.0
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4

# The chain pins in their order from the north end of each edge. Each west
# input pairs with the east output of the same order.
set west_pins {
    west_rst_n west_scan_en west_valid west_kind[*] west_inlier[*]
    west_payload[*] west_scan_in[*]
}
set east_pins {
    east_rst_n east_scan_en east_valid east_kind[*] east_inlier[*]
    east_payload[*] east_scan_out[*]
}

# Scan
set scan_enable_port west_scan_en

# Power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Placement
set place_density 0.70

# Spare islands: no standard cell farther than this from one (Manhattan, um)
set spare_reach 15

# Scan chains
set scan_chains 4
set scan_in_port west_scan_in
set scan_out_port east_scan_out
set scan_column_width 2.0
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R

# Clock tree (ps)
# LVT buffers, with clock wires estimated on M5, where they are routed.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 40
# The leaves aim at 60 ps of slew at the registers, not at the libraries' 37.5,
# and so take smaller cells. A flop's clock energy changes by under 3% between
# the two, and its setup time falls.
set clock_max_slew 60
set scene_corners {SS FF}

# Timing repair (ps)
# Setup is repaired to 50 ps, not 10, because synthesis builds each stage just
# to its own estimate and leaves the routed tile about 20 ps at 833 ps. The
# wider margin costs under 1% of the tile's power.
set setup_margin 50
set hold_margin 8

# Hold repair pads with SLVT delay cells, then trims with the smallest SLVT
# buffer. A west input has only a few ps of fast-corner time between its hold
# at FF and its setup at SS, and the window widens as the padding's delay grows
# less from FF to SS: 1.65 to 1.7 times for these cells, against 1.8 for LVT
# and 2.0 for RVT. An HB4xp67 gives three times the delay of a BUFx2 for less
# power on the workload. The platform bars the delay cells everywhere else.
set hold_buffers {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set hold_trim_buffers {BUFx2_ASAP7_75t_SL}
set gate_hold_margin 20

# Clock limits of the specification, clock pin to any register (ps)
set clock_insertion_limit 350
set clock_insertion_aim 250
set clock_skew_limit 80
set clock_skew_aim 40

# Routing
# The kit's own reduction of every layer's capacity (25%) for global routing.
set routing_adjustment 0.25
set route_slack_guard 20

# Fill
# Every flavour in use needs its own fillers, since a gap takes the implant of
# the cells beside it.
set filler_cells {}
foreach vt $pnr_vts {
    set tag [dict get $vt_tags $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$tag
    }
}
set physical_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*}

# Layout picture (pixels)
set picture_width 600
