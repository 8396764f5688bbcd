# Clock slew at the register clock pins, at the typical corner

source scripts/read_corner.tcl
# The clock-pin slew that sign-off allows on ASAP7 at the typical corner
set limit_ps 60.0
set report_file $results_dir/reports/clock_slew_${stage}_$corner.rpt

read_extracted_stage "clock slew"

# Every register clock pin that the timer lists (21,013 flops on the layout of
# de785e2); the macros' clock pins have limits of their own in their Liberty
set count 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match fake* $master]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr count
  if {$slew > $limit_ps} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

set ok [expr {$count > 0 && $worst <= $limit_ps}]
set line [format "%s clock_slew/%s %.1f ps at %s (limit %.1f ps, %d of %d clock pins over)" \
  [expr {$ok ? "PASS" : "FAIL"}] $corner $worst $worst_pin $limit_ps $over $count]
finish_check $ok $line $report_file
