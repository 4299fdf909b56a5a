name,figure,value
mseg,bench_pass_cycles,2157
mseg,bench_pass_points,2048
mseg,cell_area_um2,8266.51
mseg,core_area_um2,152333
mseg,die_area_um2,156857
mseg,excepted_endpoints,8
mseg,exceptions,5
mseg,hold_slack_ns,0.009069
mseg,max_delays_ns,0.833
mseg,period_ns,0.833
mseg,power_mw,57.4174
mseg,setup_slack_ns,0.067495
mseg,synth_cells,40844
mseg,timed_endpoints,49602
mseg,wire_length_um,475497
mseg_compact,bench_pass_cycles,2157
mseg_compact,bench_pass_points,2048
mseg_compact,cell_area_um2,8943.27
mseg_compact,core_area_um2,74746.4
mseg_compact,die_area_um2,79270.4
mseg_compact,excepted_endpoints,8
mseg_compact,exceptions,5
mseg_compact,hold_slack_ns,0.010927
mseg_compact,max_delays_ns,0.833
mseg_compact,period_ns,0.833
mseg_compact,power_mw,56.0856
mseg_compact,setup_slack_ns,0.026593
mseg_compact,synth_cells,40844
mseg_compact,timed_endpoints,49602
mseg_compact,wire_length_um,419448
mseg_eco1,bench_pass_cycles,2156
mseg_eco1,bench_pass_points,2048
mseg_eco1,cell_area_um2,7663.31
mseg_eco1,core_area_um2,152333
mseg_eco1,die_area_um2,156857
mseg_eco1,excepted_endpoints,12
mseg_eco1,exceptions,5
mseg_eco1,hold_slack_ns,0.009559
mseg_eco1,max_delays_ns,1
mseg_eco1,period_ns,1
mseg_eco1,power_mw,57.603
mseg_eco1,setup_slack_ns,0.031189
mseg_eco1,synth_cells,38753
mseg_eco1,timed_endpoints,49184
mseg_eco1,wire_length_um,469527
mseg_eco2,bench_pass_cycles,2157
mseg_eco2,bench_pass_points,2048
mseg_eco2,cell_area_um2,8180.39
mseg_eco2,core_area_um2,152333
mseg_eco2,die_area_um2,156857
mseg_eco2,excepted_endpoints,12
mseg_eco2,exceptions,5
mseg_eco2,hold_slack_ns,0.01286
mseg_eco2,max_delays_ns,0.833
mseg_eco2,period_ns,0.833
mseg_eco2,power_mw,56.7839
mseg_eco2,setup_slack_ns,0.005053
mseg_eco2,synth_cells,40793
mseg_eco2,timed_endpoints,49602
mseg_eco2,wire_length_um,468363
mseg_tile,bench_pass_cycles,2157
mseg_tile,bench_pass_points,2048
mseg_tile,cell_area_um2,1751.5
mseg_tile,core_area_um2,2776.97
mseg_tile,die_area_um2,2776.97
mseg_tile,excepted_endpoints,0
mseg_tile,exceptions,1
mseg_tile,hold_slack_ns,0.007789
mseg_tile,period_ns,0.833
mseg_tile,power_mw,2.90567
mseg_tile,setup_slack_ns,0.052676
mseg_tile,synth_cells,9745
mseg_tile,timed_endpoints,8532
mseg_tile,wire_length_um,41563
