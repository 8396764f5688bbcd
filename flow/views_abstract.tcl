# Abstract and netlists of the routed block

source flow/common.tcl
read_platform
read_db $results_dir/6_final.odb

set views_dir $results_dir/views
file mkdir $views_dir

# Write the netlists
write_verilog $views_dir/$top_module.v
write_verilog -include_pwr_gnd $views_dir/${top_module}_pg.v
puts "views: wrote $views_dir/$top_module.v and ${top_module}_pg.v"

# The abstract writer turns the M7 routing blockages, which keep the block's
# own M7 out of the bands and the west and east core margins, into
# obstructions, which would close them to the chiplet. The loaded layout is
# edited instead, and never saved, so that M7 is blocked only where the block
# has M7 of its own, and M1 to M6 over the whole die.
source flow/m7_reserve.tcl
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
set m7 [$tech findLayer M7]

# Take the M7 openings out of the obstructions
set openings [m7_openings]
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
lassign [m7_track_count $openings] m7_open m7_tracks
puts [format "views: %d M7 openings left open, %d of the die's %d M7 tracks" \
  [llength $openings] $m7_open $m7_tracks]

# Block M7 between the openings
set x [$die xMin]
foreach opening [concat $openings [list [list [$die xMax] [$die xMax]]]] {
  lassign $opening low high
  if {$low > $x} {
    odb::dbObstruction_create [block] $m7 $x [$die yMin] $low [$die yMax]
  }
  set x [expr {max($x, $high)}]
}

# Block M1 to M6 over the die
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create [block] [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Cover the implants of the placed cells with one shape a layer, in place of
# a rectangle for each run of cells
set masters {}
foreach inst [[block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set implants {}
foreach master [dict values $masters] {
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "IMPLANT"} {
      dict set implants [$layer getName] $layer
    }
  }
}
foreach layer [dict values $implants] {
  odb::dbObstruction_create [block] $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
puts "views: implants [dict keys $implants] merged"

# Write the abstract
set lef_file $views_dir/$top_module.lef
write_abstract_lef $lef_file

# Compare its pins with the ports
set pins 0
set lef [open $lef_file]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s} $line]} {
    incr pins
  }
}
close $lef
set ports [llength [[block] getBTerms]]
puts "views: wrote $lef_file with $pins pins for $ports ports"
if {$pins != $ports} {
  error "views: the abstract has $pins pins for $ports ports"
}
