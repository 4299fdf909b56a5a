# Scoring tile, scan shift mode
set clock_period 10000
set scan_enable_level 1
source constraints/mseg_tile/tile.sdc
