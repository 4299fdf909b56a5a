# Segmenter top level constraints shared by both modes (ps, fF)

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% either way
# to stand in for the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The tile's views carry the tile's own derates in their setup and hold arcs
# (late data and early capture tree for setup, the reverse for hold), so those
# arcs take none here. Their delay arcs come without derates and take the cell
# derates above, as the tile's cells do in flat timing.

# Mode
# Scan enable selects the mode and never switches inside a timed cycle: held
# low for functional timing and high for shift.
set_case_analysis $scan_enable_level [get_ports scan_en]
# The tiles' views have no logic functions, so the constant does not pass
# through a tile's scan enable feed-through to the next tile: each tile's pin
# is held at the mode's level itself.
set_case_analysis $scan_enable_level [get_pins u_tile*/west_scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream, from the feature tracker
set west_inputs [get_ports {in_valid in_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# East stream, to the object tracker
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set east_outputs [get_ports {out_valid out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Reset
# rst_n is asynchronous to clk and feeds two two-flop synchronizers: the
# central one (u_reset_sync), which resets the west bay and closes in_ready,
# and the stream output's (u_stream_out.u_port_reset_sync, about 850 um away),
# which closes out_valid. Its wire to each first stage is held within one
# period, so that an assertion reaches both in the same cycle or the next, and
# out_valid falls well before the east bay's reset arrives through the tiles.
set_max_delay -ignore_clock_latency $func_period_ps -from [get_ports rst_n]
# No hold check on rst_n: its edges are asynchronous to clk and the
# synchronizers, not a hold margin, protect the first stages.
set_false_path -hold -from [get_ports rst_n]
