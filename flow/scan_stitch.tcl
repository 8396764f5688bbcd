# Scan chain stitching by location

proc driven_through_buffers {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend reached $iterm
      }
    }
  }
  return $reached
}

# Find the first stages of synchronizers, whose D comes from rst_n
set first_stages {}
foreach iterm [driven_through_buffers [[[block] findBTerm rst_n] getNet]] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend first_stages [[$iterm getInst] getName]
  }
}
puts "scan: synchronizer first stages: $first_stages"

# Order the flops along a serpentine of horizontal stripes, one chain to two stripes
set core [[block] getCoreArea]
set stripe_height [expr {[$core dy] / (2.0 * $scan_chain_count)}]
set keyed {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stripe [expr {int(($y - [$core yMin]) / $stripe_height)}]
  set along [expr {$stripe % 2 == 0 ? $x : -$x}]
  lappend keyed [list $stripe $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 1 $keyed] {
  lappend ordered $entry
}
set ordered [lsort -integer -index 0 $ordered]

# Cut the order into equal chains
set flop_count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members {}
  foreach entry [lrange $ordered $first $last] {
    lappend members [lindex $entry 2]
  }

  # Move a synchronizer first stage off the end of its chain
  if {[[lindex $members end] getName] in $first_stages} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  lappend chains $members
}

# Remove buffers and tie cells left driving nothing
proc prune_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    prune_unloaded $input
  }
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Connect shift enable, chain inputs, links and outputs
set enable_net [port_net scan_en]
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, from scan_in to scan_out. Every flop is an SDFH,"
puts $chain_file "# which has only QN, so the data is inverted at each stage."
set chain 0
foreach members $chains {
  set previous_net [port_net "scan_in\[$chain\]"]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
    puts $chain_file [$inst getName]
  }

  # Take scan_out off its constant driver and drive it from the last flop
  set out_bterm [[block] findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    prune_unloaded $old_net
  }
  $out_bterm connect $previous_net
  incr chain
}
close $chain_file

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan: $flop_count flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $results_dir/scan_chains.txt"
