# Global and detailed routing

source flow/common.tcl
source flow/report.tcl
load_stage 4_cts

# Route globally; remaining overflow stops the stage
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes. Setup and hold are repaired together, because a
# setup repair alone is taken back where it costs hold at the macro pins. A
# later round mends the nets that the one before sent around on rerouting.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_limits
  repair_timing {*}$tree_repair_args -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "route: repair round %d, setup WNS %.1f ps, hold WNS %.1f ps" $round \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Buffer the ports that the repairs left bare, where they put inverters
# behind inputs or gave an output driver more loads
global_route -start_incremental
puts "route: [buffer_bare_ports] bare ports buffered"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route

# Detailed routing only when timing is close
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $route_wns_limit} {
  error "route: setup WNS [format %.1f $setup_wns] ps on global routes, under $route_wns_limit ps, so detailed routing is not started"
}

filler_placement $filler_masters
global_connect
detailed_route -output_drc $results_dir/reports/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations

# Time the ports against the routed clock tree. The reference of the port
# budgets is chosen when the constraints are read, so they are read again on
# the extracted wires before the routed repairs.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/5_route.spef
}
read_constraints
run_hook route

# Bring the late port registers' clocks toward the mean. A port register may
# lie 5% of the period (45 ps) from it, and the margin keeps 7 ps inside that.
source flow/port_clocks.tcl
set port_clock_margin 38.0
speed_port_clocks $port_clock_margin

# Extract again, since the routed repairs and the clock buffer swaps changed
# nets after the first extraction, and later checks read this stage's wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef

# Record what the router's last pass left, for the routed-layout check
set violations [open $results_dir/reports/5_route_violations.txt w]
puts $violations "router violations [detailed_route_num_drvs]"
close $violations

check_placement
report_stage 5_route
save_stage 5_route 1
