# Mode constraints for the chiplet

source flow/common.tcl
read_platform
read_db $results_dir/6_final.odb

# Read the mode on the final extraction, as sign-off reads it, so that the
# port budgets refer to the routed clock tree
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/6_final.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Write the constraints as plain commands
set views_dir $results_dir/views
file mkdir $views_dir
set mode [file rootname [file tail $sdc_file]]
set constraints $views_dir/${top_module}_$mode.sdc
write_sdc $constraints
puts "views: wrote $constraints"
