# Segmenter top level, functional mode
set clock_period 1000
set scan_enable_level 0
source constraints/mseg/mseg.sdc
