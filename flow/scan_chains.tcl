# Scan chain helpers

proc driven_through_buffers {net} {
  set reached {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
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

# First stages of synchronizers, whose D comes from rst_n
proc synchronizer_first_stages {} {
  set first_stages {}
  foreach iterm [driven_through_buffers [[[block] findBTerm rst_n] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend first_stages [[$iterm getInst] getName]
    }
  }
  return $first_stages
}

# Place along a serpentine of horizontal stripes, two stripes to a chain
proc serpentine_key {x y} {
  global scan_chain_count
  set core [[block] getCoreArea]
  set stripe_height [expr {[$core dy] / (2.0 * $scan_chain_count)}]
  set stripe [expr {int(($y - [$core yMin]) / $stripe_height)}]
  return [list $stripe [expr {$stripe % 2 == 0 ? $x : -$x}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by_key {entries} {
  return [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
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
  if {![regexp {^(BUF|HB|INV|CKINV|TIE)} [[$driver getMaster] getName]]} {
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

# Move a synchronizer first stage off the end of its chain
proc keep_off_end {members first_stages} {
  if {[[lindex $members end] getName] in $first_stages} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  return $members
}

# Connect shift enable, chain input, links and output of one chain
proc link_chain {chain members} {
  set enable_net [port_net scan_en]
  set previous_net [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $enable_net
    }
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    $si connect $previous_net
    if {$old_net ne "NULL" && $old_net ne $previous_net} {
      prune_unloaded $old_net
    }
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  set out_bterm [[block] findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne $previous_net} {
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      prune_unloaded $old_net
    }
    $out_bterm connect $previous_net
  }
}

# Members of each chain, traced from scan_in through the SI pins
proc traced_chains {} {
  global scan_chain_count
  set chains {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next {}
      foreach iterm [driven_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      lappend members [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}

proc write_chain_file {chains} {
  global results_dir
  set chain_file [open $results_dir/scan_chains.txt w]
  puts $chain_file "# Scan chains in shift order, from scan_in to scan_out. Every flop is an SDFH,"
  puts $chain_file "# which has only QN, so the data is inverted at each stage."
  set chain 0
  foreach members $chains {
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
      puts $chain_file [$inst getName]
    }
    incr chain
  }
  close $chain_file
  set lengths [lmap members $chains {llength $members}]
  puts "scan: [tcl::mathop::+ {*}$lengths] flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $results_dir/scan_chains.txt"
}
