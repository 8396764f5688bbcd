# Shader request and return port

set shader_inputs [get_ports -filter "direction == input" sh_*]
set shader_outputs [get_ports -filter "direction == output" sh_*]

set_input_delay {*}$port_arrival -max 360 $shader_inputs
set_input_delay {*}$port_arrival -min 0 $shader_inputs
set_output_delay {*}$port_arrival -max 360 $shader_outputs
set_output_delay {*}$port_arrival -min 0 $shader_outputs
