# Port register clocked late by three delay cells in front of its clock pin

set late_pin {u_input_queue.g_entry[0].g_lane[0].lane_data[0]$_DFF_P_/CLK}
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -load_pins [get_pins $late_pin] -buffer_cell HB4xp67_ASAP7_75t_L \
    -buffer_name late_clock_$stage -net_name late_clock_net_$stage
}
puts "port skew case: $late_pin behind three delay cells"
