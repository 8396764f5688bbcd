# One hold path at one corner on given parasitics

source scripts/read_corner.tcl

# Read the parasitics that the comparison asks for
set spef $::env(PATH_SPEF)
if {![file exists $spef]} {
  puts "hold_path: no parasitics in $spef"
  exit 1
}
read_spef $spef

# Report the path into the endpoint with its slews and loads
set endpoint [get_pins -quiet $::env(PATH_ENDPOINT)]
if {[llength $endpoint] != 1} {
  puts "hold_path: no pin $::env(PATH_ENDPOINT)"
  exit 1
}
puts "hold_path: $spef at the $corner corner"
report_checks -path_delay min -to $endpoint -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4
