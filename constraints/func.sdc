# Functional mode (ps, fF)

set sdc_dir [file dirname [info script]]

source $sdc_dir/clock_core.sdc

# test_mode 0 selects clk at the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan_clk is tied low outside test, so it never reaches the clock mux
set_case_analysis 0 [get_ports scan_clk]
# scan_en 0 keeps scan shift off, so flops capture functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/limits.sdc

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set port_clock clk
set port_arrival [at_mean_arrival clk]

source $sdc_dir/shader_port.sdc
source $sdc_dir/l2_link.sdc
source $sdc_dir/test_ports.sdc
source $sdc_dir/reset.sdc
