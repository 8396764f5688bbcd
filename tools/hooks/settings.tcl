# Layout tool options

# Bound the skew, because the tree builder otherwise spends skew on timing
lappend cts_args -max_skew $cts_max_skew

# Buffer scan_en too, which the functional constraints hold by case analysis
lappend repair_design_args -case_ports
