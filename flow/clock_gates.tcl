# Clock gate copies

# A gate whose registers spread along a whole edge needs four or five levels of
# tree below it, and the tree builder then delays every other branch to match.
# A gate whose few registers lie far apart gets a long trunk from one buffer,
# and its far registers are clocked late: at the route stage one lane gate of
# the input queue, with 81 registers over 94 x 132 um, put a port register
# 63.6 ps after the mean arrival, over the 45 ps that ports allow.
# Each such gate gets a copy for every cluster of up to clock_gate_cluster
# registers within clock_gate_span (width plus height), cut by halves along the
# longer side, so that all gated branches stay shallow and short. A cluster of
# clock_gate_least registers or fewer is not cut again, unless it spans a macro
# (below). The copies share the enable and test enable of the gate.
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

# Box of the registers' locations, lower left and upper right, in DBU
proc register_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc span {iterms} {
  lassign [register_box $iterms] lx ly ux uy
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {($ux - $lx + $uy - $ly) / double($dbu)}]
}

proc compact {iterms} {
  global clock_gate_cluster clock_gate_span clock_gate_least
  set count [llength $iterms]
  return [expr {$count <= $clock_gate_cluster && ($count <= $clock_gate_least || [span $iterms] <= $clock_gate_span)}]
}

# A cluster whose box takes in part of a macro can have registers on two sides
# of it, and its leaf net is then routed around the macro: two such leaves
# beside the data banks had 140 um of wire and 64 ps of clock slew at the
# typical corner, over the 60 ps allowed. Such a cluster is cut at its widest
# gap between registers, across either side.
proc straddles {iterms} {
  global macro_boxes
  lassign [register_box $iterms] lx ly ux uy
  foreach box $macro_boxes {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
      return 1
    }
  }
  return 0
}

proc gap_parts {iterms} {
  set best_gap -1
  foreach axis {0 1} {
    set points [lsort -integer -index 0 [lmap iterm $iterms {
      list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set gap [expr {[lindex $points $index 0] - [lindex $points [expr {$index - 1}] 0]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best [list [lmap point [lrange $points 0 [expr {$index - 1}]] {lindex $point 1}] \
          [lmap point [lrange $points $index end] {lindex $point 1}]]
      }
    }
  }
  return $best
}

proc clusters {iterms} {
  if {[llength $iterms] > 1 && [straddles $iterms]} {
    set parts [gap_parts $iterms]
  } elseif {[compact $iterms]} {
    return [list $iterms]
  } else {
    set parts [halves $iterms]
  }
  set result {}
  foreach part $parts {
    lappend result {*}[clusters $part]
  }
  return $result
}

set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [clusters $sinks]
  if {[llength $parts] == 1} {
    continue
  }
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
  puts [format "clock gates: %s drives %d registers over %.1f um, split into %d" \
    [$gate getName] [llength $sinks] [span $sinks] [llength $parts]]
}
global_connect
detailed_placement
puts "clock gates: $gate_copies copies"
