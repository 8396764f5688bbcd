# Placed netlist for the gate-level runs

set stage [expr {[info exists ::env(SIM_STAGE)] ? $::env(SIM_STAGE) : "3_place"}]
set results_dir $::env(RESULTS_DIR)
set output $::env(SIM_NETLIST)

# Read the stage database and write its netlist
read_db $results_dir/$stage.odb
write_verilog $output
puts "netlist: $results_dir/$stage.odb written to $output"
