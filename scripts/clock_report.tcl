# Clock arrival at every register and macro clock pin

source scripts/read_corner.tcl
set report_file $results_dir/reports/clock_${stage}_$corner.rpt

# Constraints other than the functional ones, such as those of the timing
# models, get a report of their own
set mode [file rootname [file tail $::env(SDC_FILE)]]
set mode_note ""
if {$mode ne "func"} {
  set report_file [file rootname $report_file]_$mode.rpt
  set mode_note ", constraints $mode"
}

# Take the stage's extracted wires where it wrote them, else estimates
set spef $results_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated wires"
}

proc summary {label values} {
  set count [llength $values]
  if {$count == 0} {
    return [format "%-22s none" $label]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / $count}]
  set squares 0.0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  set deviation [expr {sqrt($squares / $count)}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%-22s %6d pins  min %7.1f  max %7.1f  mean %7.1f  sd %5.1f  spread %6.1f ps" \
    $label $count $low $high $mean $deviation [expr {$high - $low}]]
}

# Split clock pins into registers and macros, with both clock pins of each
# two-port macro
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend register_pins $pin
  }
}
set macro_pins [get_pins -hierarchical *u_macro/*clk]

# Report each corner
set lines {}
lappend lines "clock arrival at $stage, corner $corner, clock clk, rising edge, late, $wires$mode_note"
set register_arrivals {}
foreach pin $register_pins {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set macro_arrivals {}
foreach pin $macro_pins {
  lappend macro_arrivals [get_property $pin arrival_max_rise]
}
lappend lines [summary registers $register_arrivals]
lappend lines [summary macros $macro_arrivals]
lappend lines [summary {registers and macros} [concat $register_arrivals $macro_arrivals]]

# Add the early arrivals, then both without OCV, as the timing models give
# the clock tree
proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  return $values
}
lappend lines [summary {registers, early} [arrivals $register_pins arrival_min_rise]]
lappend lines [summary {macros, early} [arrivals $macro_pins arrival_min_rise]]
unset_timing_derate
lappend lines "clock arrival without OCV derates, as in the timing models"
lappend lines [summary registers [arrivals $register_pins arrival_max_rise]]
lappend lines [summary {registers, early} [arrivals $register_pins arrival_min_rise]]
lappend lines [summary macros [arrivals $macro_pins arrival_max_rise]]
lappend lines [summary {macros, early} [arrivals $macro_pins arrival_min_rise]]

set out [open $report_file w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
puts "wrote $report_file"
