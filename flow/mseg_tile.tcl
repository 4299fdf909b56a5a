# Scoring tile settings, by stage

set design_top mseg_tile
set modes {func shift}

# Threshold flavours
# Synthesis maps to RVT and LVT alone. The layout stages also load SLVT, which
# setup repair takes only on the paths that need it, within the specification's
# limit of 28% of the cells.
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
