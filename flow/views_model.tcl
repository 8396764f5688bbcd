# Timing model of one corner

source flow/common.tcl

# Load the corner alone. With both corners loaded, the fast model gets the
# slow clock-to-output, which hides hold misses at the chiplet.
set corner_tag $::env(VIEW_CORNER)
set corners [dict filter $corners value $corner_tag]
if {[dict size $corners] != 1} {
  error "views: no corner $corner_tag in the flow settings"
}
read_platform
read_db $results_dir/6_final.odb

# Time the final extraction with the routed clock tree
set ::clock_tree_built 1
read_spef $results_dir/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

# Write the model
set views_dir $results_dir/views
file mkdir $views_dir
set model $views_dir/${top_module}_$corner_tag.lib
write_timing_model -library_name ${top_module}_$corner_tag $model

# Count its pins against the signal ports
set pins 0
set clock_pins {}
set library [open $model]
while {[gets $library line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    incr pins
    set pin $name
  }
  if {[regexp {^\s*clock : true;} $line]} {
    lappend clock_pins $pin
  }
}
close $library
set ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
puts "views: wrote $model with $pins pins for $ports ports, clock pins $clock_pins"
if {$pins != $ports || "clk" ni $clock_pins} {
  error "views: the $corner_tag model lacks ports or the clock"
}
