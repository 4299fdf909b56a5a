# Scoring tile constraints shared by both modes (ps, fF)

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Behind the tree the clock is timed through its buffers. The flow sets
# clock_tree_built before it reads these constraints again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan enable selects the mode and never switches inside a timed cycle: held
# low for functional timing and high for shift.
set_case_analysis $scan_enable_level [get_ports west_scan_en]

# Neighbour tiles
# clk gets a driver too. The timing views are written without drivers, so
# their arcs count none.
set west_inputs [get_ports west_*]
set east_outputs [get_ports east_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $east_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# An east output must leave within 250 ps of our mean clock arrival at SS. The
# placed tile's latest output (east_rst_n, from the reset register) left at
# 230 ps. The neighbour's launching register may be clocked 117.5 ps later than
# ours (the top's skew limit and 5% of a 350 ps unshared tree, as for hold
# below), so a west input may arrive 250 + 117.5 ps after our mean arrival,
# rounded to 370 ps.
set east_output_budget [expr {$func_period_ps - 250}]
set_input_delay {*}$outside -max 370 $west_inputs
set_output_delay {*}$outside -max $east_output_budget $east_outputs

# Hold across an abutment is budgeted once, at the receiving west pins. The
# neighbour's launching register may be clocked 100 ps before ours (the top's
# skew limit) and a further 5% of a 350 ps unshared tree earlier (17.5 ps).
# Its fastest clock-to-output is 23 ps (SDFHx1, SLVT, FF corner, CLK to QN at
# the smallest slew and load), so data can arrive 23 - 117.5 = -94.5 ps after
# our mean clock arrival, rounded to -95 ps. Inputs take delay cells to meet it.
set_input_delay {*}$outside -min -95 $west_inputs

# An east output only has to leave its register, so the output side gives the
# same 95 ps back and the two budgets of one abutment add up to zero.
set_output_delay {*}$outside -min 95 $east_outputs
