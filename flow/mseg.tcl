# Segmenter top level settings, by stage

set design_top mseg
set modes {func shift}

# Threshold flavours, as in the tile
set synth_vts {RVT LVT}
set pnr_vts {RVT LVT SLVT}
set slvt_limit 0.28

# Hard macros
# The tile comes in as its abstract. The kit's SRAMs have a typical view
# only, which stands for every corner.
set hard_blocks {mseg_tile}
set tile_views build/mseg_tile
set sram_masters {fakeram7_2048x39 fakeram7_256x32}

proc macro_lef_files {} {
    global tile_views lef_dir sram_masters
    concat [list $tile_views/mseg_tile.lef] [lmap master $sram_masters { string cat $lef_dir/$master.lef }]
}

proc macro_liberty_files {corner} {
    global tile_views lib_dir sram_masters
    concat [list $tile_views/mseg_tile_$corner.lib] [lmap master $sram_masters { string cat $lib_dir/$master.lib }]
}

# Synthesis
set synth_effort medium

# Floorplan (um)
# The die is as tall as a point macro with a halo above and below, rounded up
# to 2.16 um, and the slot between the two neighbours makes it 5:1.
set width_ratio 5.0
set tile_rows 1
set sram_halo 5.0

# Point macros from the west edge: u_point_mem0 (MY), a channel, u_point_mem1
# (R0) back to back with u_point_mem2 (MY), a channel and the label macro
# (R0). Each channel is faced by the pins of two macros, and keeps 16 um of
# rows inside the halos for their registers and hold buffers.
set point_macros {u_point_mem0 u_point_mem1 u_point_mem2}
set label_macro u_label_mem
set sram_channel 25.92
set sram_gap 1.296

# Rows are cut this far around every macro and tile. The width also closes the
# channels between the tiles, so they get neither rows nor taps.
set row_halo {5.184 5.4}

# The west bay's logic takes about 5,800 um2 of cells with its scan flops,
# so 75 um at the die's height keeps it under half full.
set west_logic_width 75.0

# Tiles in one row at mid-height, tile 0 in the west
set tile_channel 5.184

# Bays and the units that they hold. The collector and the refit
# accumulator sit at tile 7's east side, and the output formatter by the
# out_ pins, with room between them for the wires that join them.
set bays {
    west {u_stream_in u_sequencer u_point_store u_sampler u_triad_solver u_svd u_reset_sync}
    east {u_collector u_refit}
    output {u_stream_out}
}
set east_bay_width 43.2
set output_bay_width 34.56

# The output port's reset synchronizer is held by its port through setup
# repair. On the placement's estimate rst_n's wire from the west edge reads
# 200 ps too slow, and repair would drag the first stage out of the output bay
# toward the pin instead of buffering the wire.
set held_registers {{^u_stream_out\.u_port_reset_sync\.}}

# The memory controller's registers at each macro's pins, by channel
set channel_registers {
    channel_1 {^u_point_store\.point[01]_(ce|we|addr|wd|rd_data)\y}
    channel_2 {^u_point_store\.(point2|label)_(ce|we|addr|wd|rd_data)\y}
}

# The channels hold registers alone, and the logic around them joins the
# west bay. Cells tied to nothing grouped (constants at tile pins) go there
# too.
set register_groups {channel_1 west channel_2 west}
set default_group west
set join_fanout 32

# Long-wire stages: their strip, their place along the way from tile 0's west
# edge to the die's east edge (0 to 1), and the stages held there. Each way is
# cut into even steps of about 170 um, and the step at the end with the most
# logic behind it is the shortest: the forward stages end at the refit
# accumulator's enables, the return stages at the sequencer.
set pipe_stages {
    return_2  {north 0.05 {u_return_pipe1 u_reset_pipe1}}
    forward_1 {north 0.24 {u_forward_pipe0}}
    return_1  {north 0.30 {u_return_pipe0 u_reset_pipe0}}
    forward_2 {north 0.48 {u_forward_pipe1}}
    label_1   {south 0.23 {u_label_data_pipe0 u_label_request_pipe2}}
    label_2   {south 0.48 {u_label_data_pipe1 u_label_request_pipe1}}
    label_3   {south 0.73 {u_label_data_pipe2 u_label_request_pipe0}}
}
set pipe_box {21.6 21.6}
set stage_groups [dict keys $pipe_stages]

# Pins: stream pins at mid-height on the west (M6, over the macros) and east
# edges, every second track
set west_pins {in_valid in_ready in_data[*]}
set west_side_pins {rst_n scan_en scan_in[*]}
set east_pins {out_valid out_ready out_data[*]}
set east_side_pins {scan_out[*]}
set west_pin_layer M6
set east_pin_layer M4
set clock_pin_layer M7
set pin_tracks 2

# Routing
# Global routing takes the kit's own reduction of every layer's capacity (25%).
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set route_slack_guard 20

# Scan
# The reset synchronizers keep their plain flops, off the chains.
set scan_enable_port scan_en
set scan_excluded {^u_reset_sync\. \.u_port_reset_sync\.}

# Scan chains
# Each chain takes a quarter of the west bay's flops, enters tile 0 through a
# lockup latch and a select with the RTL's scan_in wire, runs through the
# eight tiles and ends in a quarter of the east bay's flops. Columns of 2 um
# gave the shortest chains, 18 mm in all.
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set tile_scan_in west_scan_in
set tile_scan_out east_scan_out
set scan_column_width 2.0
set lockup_latch DLLx1_ASAP7_75t_R
set lockup_offset 3.0
set tile_scan_enable west_scan_en
set scan_entry_select AO22x1_ASAP7_75t_R
set scan_entry_inverter INVx2_ASAP7_75t_R

# Power grid (um)
# Rails on M1 and M2, M5 straps that lift them, and the M6 and M7 mesh whose
# M7 straps are the supply pins. The M6 straps leave a gap over the macros at
# mid-height for the stream input.
set rail_layers {M1 M2}
# The label macro sits in the middle of the stream's M6 gap, so its current
# comes down the two M6 straps on either side of the gap and then along M5.
# With M7 every 21.6 um and M5 every 5.4 um it dropped 3.5%, and still 2.95%
# with M5 every 1.8 um, most of it on the M6 run from the nearest M7 strap.
# M7 every 10.8 um puts a strap pair beside the macro.
set lift_strap {M5 0.12 0.072 1.8}
set mesh_straps {M6 0.288 0.096 10.8 M7 0.544 0.544 10.8}
set strap_layer M7
set mesh_cut_pitch 0.078

# Placement
# Timing-driven global placement buffers as it goes, and the bays' exclusive
# regions push its buffers, which join no group, out of the bays. The top is
# placed for wire length, and repair follows once the regions are gone.
set place_density 0.70

# Spare islands: no standard cell farther than this from one (Manhattan, um)
set spare_reach 30

# More islands where the control registers gather, between the macros and
# tile 0. A small ECO starts from counters, flags and states, so every register
# of a bus of at most 16 bits in these units should have four islands'
# two-input functions within the reach (ECO 2 took about 32).
set spare_control_units {u_stream_in u_sequencer u_point_store u_sampler u_triad_solver}
set spare_control_width 16
set spare_control_functions 36

# The memory controller's registers at the macros' pins are left out, so the
# channels keep their rows for them and their hold buffers.
set spare_control_skip [dict values $channel_registers]
set place_timing_driven 0

# Clock tree (ps)
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set scene_corners {SS FF}

# Stream port registers more than 8 ps from the mean arrival at SS or FF go
# onto branches of their own, tapped from their clock net or a net up to two
# buffers above it, through one or two buffers of one of three drives.
set port_clock_ports {in_* out_*}
set port_clock_tolerance 8
set port_clock_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set port_clock_levels 2
set port_clock_depth 2

# Timing repair (ps)
# Setup is repaired to 40 ps, as the tile's to 50: synthesis builds each path
# just to its own estimate, and at 833 ps the routed top kept only +13.4 ps with
# repair to 10.
set setup_margin 40
set hold_margin 8
set hold_buffers {BUFx2_ASAP7_75t_L}

# The stream input registers (in_* and out_ready) get hold to 16 ps in the
# flow, for 10 ps at sign-off: the routed top read 3.4 ps less than the
# estimate behind repair, and sign-off reads out_ready's paths up to 5 ps
# less than the route stage's extraction.
set port_hold_ports {in_* out_ready}
set port_hold_margin 16

# SRAM macro pins (specification, Timing): sign-off must leave 20 ps of setup
# and 10 ps of hold at the macros' inputs. Repair times them with these clock
# uncertainties: 30 + 20 - 10 for setup, and for hold 10 ps plus the 15.4 ps by
# which the estimated wires into the write data pins read slower than the
# extracted ones, rounded up.
set sram_pin_uncertainty {setup 40 hold 28}

# Tile trunk (um)
# The tiles hang on a trunk of their own in the strip above the array, whose
# delay cells bring their flops level with the top's.
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_clearance 6.0
set trunk_root_offset 2.0
set trunk_ndr *2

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
set picture_width 1800
