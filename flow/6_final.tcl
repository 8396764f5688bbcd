# Final database, DEF and netlist

source flow/common.tcl
source flow/report.tcl
load_stage 5_route

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
write_verilog $results_dir/6_final.v
run_hook final
save_stage 6_final 1
