name,figure,value
lsu,bench_line_rate,1
lsu,bench_load_hit_latency,8
lsu,cell_area_um2,19767.7
lsu,core_area_um2,50813.6
lsu,die_area_um2,52794.9
lsu,excepted_endpoints,4
lsu,exceptions,8
lsu,hold_slack_ns,0.011316
lsu,max_delays_ns,0.9
lsu,period_ns,0.9009
lsu,power_mw,176.741
lsu,setup_slack_ns,0.043294
lsu,synth_cells,91767
lsu,timed_endpoints,95654
lsu,wire_length_um,2.1995e+06
lsu_eco,bench_line_rate,1
lsu_eco,bench_load_hit_latency,8
lsu_eco,cell_area_um2,19768.6
lsu_eco,core_area_um2,50813.6
lsu_eco,die_area_um2,52794.9
lsu_eco,eco_cells,11
lsu_eco,excepted_endpoints,4
lsu_eco,exceptions,8
lsu_eco,hold_slack_ns,0.00896
lsu_eco,max_delays_ns,0.9
lsu_eco,period_ns,0.9009
lsu_eco,power_mw,176.746
lsu_eco,setup_slack_ns,0.004138
lsu_eco,synth_cells,91360
lsu_eco,timed_endpoints,95662
lsu_eco,wire_length_um,2.20049e+06
