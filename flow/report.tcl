# Stage reports

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc macro_cells {master_name} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [get_cells $names]
}

proc report_stage {stage} {
  global results_dir leader_loop_endpoints tag_macro_master bank_macro_master
  file mkdir $results_dir/reports
  set report $results_dir/reports/$stage.rpt

  set loop_cells [get_cells $leader_loop_endpoints]
  set loop_pins [get_pins -of_objects $loop_cells -filter "direction == input"]
  set tag [macro_cells $tag_macro_master]
  set banks [macro_cells $bank_macro_master]

  set setup_wns [format %.1f [sta::worst_slack -max]]
  set setup_tns [format %.1f [sta::total_negative_slack -max]]
  set hold_wns [format %.1f [sta::worst_slack -min]]
  set hold_tns [format %.1f [sta::total_negative_slack -min]]
  set loop_slack [worst_path_slack -to $loop_pins]
  set tag_slack [worst_path_slack -from $tag -to $banks]

  set instances 0
  set cell_area 0.0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr instances
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]

  set lines [list \
    "stage $stage" \
    "setup WNS $setup_wns ps, TNS $setup_tns ps" \
    "hold WNS $hold_wns ps, TNS $hold_tns ps" \
    "leader loop worst slack $loop_slack ps ([llength $loop_cells] endpoints)" \
    "tag to bank worst slack $tag_slack ps" \
    [format "cells %d, cell area %.0f um2, SLVT %.1f%%" $instances $cell_area [expr {100.0 * $slvt / $instances}]]]
  set out [open $report w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  puts $out ""
  close $out

  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
  report_checks -to $loop_pins -path_delay max -fields {fanout capacitance slew} >> $report
  report_checks -from $tag -to $banks -path_delay max -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -group_path_count 5 >> $report
}
