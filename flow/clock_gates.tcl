# Clock gate copies

# A gate whose registers spread along a whole edge needs four or five levels of
# tree below it, and the tree builder then delays every other branch to match.
# Each such gate gets a copy for every cluster of up to clock_gate_cluster
# registers, cut by halves along the longer side, so that all gated branches
# stay shallow. The copies share the enable and test enable of the gate.
proc halves {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lmap point [lrange $sorted 0 [expr {$middle - 1}]] {lindex $point 2}] \
    [lmap point [lrange $sorted $middle end] {lindex $point 2}]]
}

proc clusters {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set result {}
  foreach half [halves $iterms] {
    lappend result {*}[clusters $half $limit]
  }
  return $result
}

set gate_copies 0
foreach gate [[block] getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $clock_gate_cluster} {
    continue
  }

  set parts [clusters $sinks $clock_gate_cluster]
  foreach part [lrange $parts 1 end] index [lsearch -all [lrange $parts 1 end] *] {
    set name "[$gate getName]_part[expr {$index + 1}]"
    set copy [odb::dbInst_create [block] [$gate getMaster] $name]
    set net [odb::dbNet_create [block] "${name}_gclk"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $part {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }

  # Move the gate itself to the centre of the registers it keeps
  set kept [lindex $parts 0]
  set x 0
  set y 0
  foreach iterm $kept {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $gate setLocation [expr {$x / [llength $kept]}] [expr {$y / [llength $kept]}]
  puts "clock gates: [$gate getName] drives [llength $sinks] registers, split into [llength $parts]"
}
global_connect
detailed_placement
puts "clock gates: $gate_copies copies"
