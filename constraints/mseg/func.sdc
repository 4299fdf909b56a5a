# Segmenter top level, functional mode
source constraints/periods.tcl
set clock_period $func_period_ps
set scan_enable_level 0
source constraints/mseg/mseg.sdc

# Each tile lets its chains out through an AND gate with its own scan enable,
# so its chain outputs are low in this mode. The tile's view has no logic
# function to carry that constant, so the pins are held here.
set_case_analysis 0 [get_pins {u_tile*/east_scan_out[*]}]
