# M7 left open to the chiplet's north-south routes
#
# The block keeps its own M7 out of every M7 routing blockage of the layout:
# the bands in the core and the core margins at the west and east die edges.
# The abstract opens exactly these and closes the rest of M7 over the die.
# The floorplan check counts the open tracks with the same procedures.

# The openings, as {xMin xMax} pairs in database units, west to east
proc m7_openings {} {
  set openings {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend openings [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $openings]
}

# The M7 track positions whose centre lies on the die, the grid's pattern
# carried to the die's east edge, and those of them that a wire
# of M7's minimum width can take inside an opening, at M7's minimum spacing
# from the closed M7 beside it (none at a die edge): {open total}
proc m7_track_count {openings} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [[block] getDieArea]
  set half [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  lassign [[[block] findTrackGrid $m7] getGridPatternX 0] origin count step
  set open 0
  set total 0
  for {set x $origin} {$x <= [$die xMax]} {incr x $step} {
    if {$x < [$die xMin]} {
      continue
    }
    incr total
    foreach opening $openings {
      lassign $opening low high
      if {$low > [$die xMin]} {
        set low [expr {$low + $spacing}]
      }
      if {$high < [$die xMax]} {
        set high [expr {$high - $spacing}]
      }
      if {$x - $half >= $low && $x + $half <= $high} {
        incr open
        break
      }
    }
  }
  return [list $open $total]
}
