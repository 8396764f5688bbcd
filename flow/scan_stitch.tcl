# Scan chain stitching by location

source flow/scan_chains.tcl
set first_stages [synchronizer_first_stages]
puts "scan: synchronizer first stages: $first_stages"

# Order the flops along the serpentine
set keyed {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend keyed [concat [serpentine_key {*}[inst_center $inst]] [list $inst]]
  }
}
set ordered [sort_by_key $keyed]

# Cut the order into equal chains and connect them
set flop_count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lmap entry [lrange $ordered $first $last] {lindex $entry 2}]
  set members [keep_off_end $members $first_stages]
  link_chain $chain $members
  lappend chains $members
}
write_chain_file $chains
