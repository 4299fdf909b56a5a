name,figure,value
mseg,bench_pass_cycles,2156
mseg,bench_pass_points,2048
mseg,cell_area_um2,7331.93
mseg,core_area_um2,152333
mseg,die_area_um2,156857
mseg,excepted_endpoints,12
mseg,exceptions,5
mseg,hold_slack_ns,0.009868
mseg,max_delays_ns,1
mseg,period_ns,1
mseg,power_mw,48.203
mseg,setup_slack_ns,0.044695
mseg,synth_cells,37615
mseg,timed_endpoints,46250
mseg,wire_length_um,460813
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
mseg_tile,bench_pass_cycles,2156
mseg_tile,bench_pass_points,2048
mseg_tile,cell_area_um2,1671.26
mseg_tile,core_area_um2,2631.4
mseg_tile,die_area_um2,2631.4
mseg_tile,excepted_endpoints,0
mseg_tile,exceptions,1
mseg_tile,hold_slack_ns,0.006571
mseg_tile,period_ns,1
mseg_tile,power_mw,2.31367
mseg_tile,setup_slack_ns,0.00442
mseg_tile,synth_cells,9191
mseg_tile,timed_endpoints,8532
mseg_tile,wire_length_um,38828.2
