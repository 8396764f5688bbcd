# Scan shift mode (ps, fF)

set sdc_dir [file dirname [info script]]

source $sdc_dir/clock_scan.sdc

# test_mode 1 selects scan_clk at the clock mux for every register
set_case_analysis 1 [get_ports test_mode]
# the tester holds clk low while it shifts
set_case_analysis 0 [get_ports clk]
# scan_en 1 shifts the chains and holds every clock gate open through its test enable
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/limits.sdc

# In shift the functional ports keep their budgets against scan_clk, so no path is left untimed.
source /opt/signoff/sdc.tcl
set port_clock scan_clk
set port_arrival [at_mean_arrival scan_clk]

source $sdc_dir/shader_port.sdc
source $sdc_dir/l2_link.sdc
source $sdc_dir/test_ports.sdc
source $sdc_dir/reset.sdc
