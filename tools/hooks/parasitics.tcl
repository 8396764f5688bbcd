# Wire estimates of the layout tool

# Estimate wires from the extraction rules, so that repairs on placement and
# global routes see what the final extraction will
set_extraction_rules_file $platform_dir/rcx_patterns.rules
