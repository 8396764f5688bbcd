# Routed timing repair of the layout tool

# Repair setup, hold and limits on extracted wires once the route is clean. The
# tool routes the changed nets again, extracts again and takes back a round
# that loses.
repair_routed_timing -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -hold_margin $routed_hold_margin
