# Scan chain order by clock leaf

# Keep each chain's flops but walk them leaf by leaf of the clock tree. Links
# inside a leaf share the whole clock path, so they need no hold buffers; only
# the steps from one leaf to the next do. The leaves follow the tree depth
# first, so that the next leaf is mostly a sibling or a cousin, whose clock
# differs from this one by a stage or two.
source flow/scan_chains.tcl
set first_stages [synchronizer_first_stages]

# Number the leaves depth first from the clock port, children in serpentine order
proc leaf_order {root} {
  set order [dict create]
  set seen [dict create]
  set stack [list $root]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set children {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set drives_registers 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [concat [serpentine_key {*}[inst_center $inst]] [list [$output getNet]]]
        }
      }
    }
    if {$drives_registers} {
      dict set order [$net getName] [dict size $order]
    }
    foreach entry [lreverse [sort_by_key $children]] {
      lappend stack [lindex $entry 2]
    }
  }
  return $order
}
set leaf_index [leaf_order [[[block] findBTerm clk] getNet]]

set chains {}
set chain 0
foreach members [traced_chains] {
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed_groups {}
  dict for {leaf flops} $groups {
    set keyed_flops [lmap inst $flops {concat [serpentine_key {*}[inst_center $inst]] [list $inst]}]
    set ordered_flops [lmap entry [sort_by_key $keyed_flops] {lindex $entry 2}]
    set index [expr {[dict exists $leaf_index $leaf] ? [dict get $leaf_index $leaf] : [dict size $leaf_index]}]
    lappend keyed_groups [list $index 0 $ordered_flops]
  }
  set ordered {}
  foreach entry [sort_by_key $keyed_groups] {
    lappend ordered {*}[lindex $entry 2]
  }
  set ordered [keep_off_end $ordered $first_stages]
  link_chain $chain $ordered
  lappend chains $ordered
  puts "scan: chain $chain walks [dict size $groups] clock leaves"
  incr chain
}
write_chain_file $chains
