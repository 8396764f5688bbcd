name,figure,value
lsu,bench_line_rate,1
lsu,bench_load_hit_latency,8
lsu,cell_area_um2,19249.6
lsu,core_area_um2,50813.6
lsu,die_area_um2,52794.9
lsu,hold_slack_ns,0.005127
lsu,period_ns,0.9009
lsu,power_mw,176.143
lsu,setup_slack_ns,0.030684
lsu,synth_cells,91767
lsu,wire_length_um,2.22772e+06
