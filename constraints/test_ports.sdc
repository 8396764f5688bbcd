# Scan chain ports

# Scan data gets a third of the mode's period at each end, so the chain heads
# and tails can sit anywhere in the outline.
set scan_budget [expr {[get_property [get_clocks $port_clock] period] / 3.0}]

set_input_delay {*}$port_arrival -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$port_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$port_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$port_arrival -min 0 [get_ports scan_out*]
