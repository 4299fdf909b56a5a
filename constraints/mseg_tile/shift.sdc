# Scoring tile, scan shift mode
source constraints/periods.tcl
set clock_period $shift_period_ps
set scan_enable_level 1
source constraints/mseg_tile/tile.sdc
