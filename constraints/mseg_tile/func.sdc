# Scoring tile, functional mode
source constraints/periods.tcl
set clock_period $func_period_ps
set scan_enable_level 0
source constraints/mseg_tile/tile.sdc
