# Asynchronous reset

# rst_n has no phase relation to either clock and only feeds the first stage of
# the three-stage synchronizer. Its delay is bounded to one core period without
# clock latency, and its hold check is dropped because the synchronizer absorbs it.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
