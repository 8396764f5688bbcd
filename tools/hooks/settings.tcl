# Layout tool options

# Bound the skew, because the tree builder otherwise spends skew on timing
lappend cts_args -max_skew $cts_max_skew

# Buffer scan_en too, which the functional constraints hold by case analysis
lappend repair_design_args -case_ports

# Keep setup repair from rebuilding logic cones once the clock gates are
# copied. A rebuilt cone gave some copies an enable from a new gate of the same
# function, and the equivalence proof then could not pair them with their gate.
lappend tree_repair_args -skip_remap
