# L2 link

set link_inputs [get_ports -filter "direction == input" l2_*]
set link_outputs [get_ports -filter "direction == output" l2_*]

set_input_delay {*}$port_arrival -max 450 $link_inputs
set_input_delay {*}$port_arrival -min 0 $link_inputs
set_output_delay {*}$port_arrival -max 450 $link_outputs
set_output_delay {*}$port_arrival -min 0 $link_outputs
