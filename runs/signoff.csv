name,figure,value
lsu,bench_line_rate,1
lsu,bench_load_hit_latency,8
lsu,cell_area_um2,18983.3
lsu,core_area_um2,50813.6
lsu,die_area_um2,52794.9
lsu,excepted_endpoints,4
lsu,exceptions,8
lsu,hold_slack_ns,0.001247
lsu,max_delays_ns,0.9
lsu,period_ns,0.9009
lsu,power_mw,175.527
lsu,setup_slack_ns,0.020255
lsu,synth_cells,91767
lsu,timed_endpoints,95726
lsu,wire_length_um,2.19338e+06
