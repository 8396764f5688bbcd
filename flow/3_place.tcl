# Placement, scan chains and repair

source flow/common.tcl
source flow/report.tcl
load_stage 2_floorplan

# Place once to stitch the chains by location
global_placement -density $place_density
source flow/scan_stitch.tcl

# Place again with the chains, timing and routes in view
global_placement -timing_driven -routability_driven -density $place_density
source flow/spares.tcl

# Buffer the outputs, so that no register drives a port straight
buffer_ports -outputs -buffer_cell $port_buffer

# Repair slew, load and setup
estimate_parasitics -placement
repair_limits
detailed_placement
run_hook place
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
