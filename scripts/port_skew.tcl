# Port register skew from the mean clock arrival

source scripts/read_corner.tcl
set limit_share 0.05
set report_file $results_dir/reports/port_skew_${stage}_$corner.rpt

read_extracted_stage "port skew"

# Macros and clock gates have clock pins of their own, but no port budget
proc is_macro {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  return [expr {[string match fake* $master] || [string match ICG* $master]}]
}

# Mean late arrival at every register clock pin
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![is_macro $pin]} {
    lappend register_pins $pin
  }
}
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
puts [format "port skew: mean clock arrival %.1f ps over %d registers" $mean [llength $register_pins]]

# Collect the registers behind the shader and L2 ports
set inputs [get_ports -filter "direction == input" {sh_* l2_*}]
set outputs [get_ports -filter "direction == output" {sh_* l2_*}]
set port_clock_pins [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
    if {![is_macro $clock_pin]} {
      dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  if {[get_property $pin is_register_clock] && ![is_macro $pin]} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
puts "port skew: [dict size $port_clock_pins] port registers behind [llength $inputs] inputs and [llength $outputs] outputs"

# Find the port register farthest from the mean
set worst 0.0
set worst_pin ""
dict for {name pin} $port_clock_pins {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_pin $name
  }
}

set period [get_property [get_clocks clk] period]
set limit [expr {$limit_share * $period}]
set ok [expr {[dict size $port_clock_pins] > 0 && abs($worst) <= $limit}]
set line [format "%s port_skew/%s %+.1f ps from the mean at %s (limit %.1f ps, %d registers)" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner $worst $worst_pin $limit [dict size $port_clock_pins]]
finish_check $ok $line $report_file
