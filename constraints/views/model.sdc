# Functional mode for the timing models (ps, fF)

# Read the functional constraints with set_driving_cell turned off. A driver on
# clk is counted into every arc of a timing model, about 25 ps each.
rename set_driving_cell model_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] .. func.sdc]
} finally {
  rename set_driving_cell {}
  rename model_set_driving_cell set_driving_cell
}
