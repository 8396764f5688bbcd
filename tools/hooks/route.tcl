# Routed repairs of the layout tool

# Repair setup, hold and limits on extracted wires once the route is clean. The
# tool routes the changed nets again, extracts again and takes back a round
# that loses. scan_en is free during the repair, so that its slews count.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -repair_args $tree_repair_args
set_case_analysis 0 [get_ports scan_en]
