# Routed repairs of the layout tool

# Even out the clock tree on extracted wires first, judged by skew alone.
# Routing moved one group of port registers 48 ps off the mean clock arrival,
# past the port skew that sign-off allows, and the hold slack that a round
# costs is repaired below.
repair_clock_tree -max_skew $cts_max_skew -judge_by skew \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# Repair setup, hold and limits on extracted wires once the route is clean. The
# tool routes the changed nets again, extracts again and takes back a round
# that loses. scan_en is free during the repair, so that its slews count.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
set_case_analysis 0 [get_ports scan_en]
