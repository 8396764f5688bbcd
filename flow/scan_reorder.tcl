# Scan chain order by clock leaf

# Keep each chain's flops but walk them leaf by leaf of the clock tree. Links
# inside a leaf share the whole clock path, so they need no hold buffers; only
# the steps from one leaf to the next do.
source flow/scan_chains.tcl
set first_stages [synchronizer_first_stages]

set chains {}
set chain 0
foreach members [traced_chains] {
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed_groups {}
  dict for {leaf flops} $groups {
    set x 0
    set y 0
    foreach inst $flops {
      lassign [inst_center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $flops]
    set keyed_flops [lmap inst $flops {concat [serpentine_key {*}[inst_center $inst]] [list $inst]}]
    set ordered_flops [lmap entry [sort_by_key $keyed_flops] {lindex $entry 2}]
    lappend keyed_groups [concat [serpentine_key [expr {$x / $count}] [expr {$y / $count}]] [list $ordered_flops]]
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
