# Final database, DEF and netlist

source flow/common.tcl
source flow/report.tcl
load_stage 5_route

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
write_verilog $results_dir/6_final.v
run_hook final
save_stage 6_final 1

# Time the routed layout on extracted parasitics, after the database is written.
# Extraction refuses a layout with shorts, and the stage then says so and goes
# on to the GDS, so that the layout can still be inspected. The timer sees the
# extracted wires only once the SPEF is read back, once for each corner, and
# the constraints are read again on them, as sign-off reads them, so that the
# port budgets count from the mean arrival of the routed clock tree.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  set report [open $results_dir/reports/6_final.rpt w]
  puts $report "routed timing not extracted: $message"
  close $report
  puts "final: routed timing not extracted: $message"
} else {
  write_spef $results_dir/6_final.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $results_dir/6_final.spef
  }
  read_constraints
  report_stage 6_final
}
