# Clock tree and repair

source flow/common.tcl
source flow/report.tcl
load_stage 3_place

# Take the macro clock pins off the clock before the tree is built. The tree
# builder would give them a macro tree of their own, clocked well before the
# registers, and hold repair would then fill the bank channels with buffers.
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held back"

source flow/clock_gates.tcl

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable {*}$cts_args
run_hook cts

# Drive the clock mux straight from the first buffer after the clock port. The
# tree builder puts a leaf buffer in front of each of the two mux pins that clk
# reaches, a stage that only adds insertion delay.
set clock_port_buffer [[lindex [[[[block] findBTerm clk] getNet] getITerms] 0] getInst]
set trunk [[$clock_port_buffer findITerm Y] getNet]
foreach iterm [$trunk getITerms] {
  set buffer [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set leaf [[$buffer findITerm Y] getNet]
  set loads {}
  set mux_only 1
  foreach load [$leaf getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
      if {[regexp {^(BUF|INV|SDF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set mux_only 0
      }
    }
  }
  if {!$mux_only || [llength $loads] == 0} {
    continue
  }
  foreach load $loads {
    $load disconnect
    $load connect $trunk
  }
  puts "cts: [$buffer getName] taken out before [[[lindex $loads 0] getInst] getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}

# Give each macro a clock buffer of its own beside its clock pins, as a sibling
# of the nearest leaf of the register tree, so that the macro is clocked with the
# registers and no leaf carries a long wire to a macro pin
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master_name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set macro_groups [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm old_net
  dict lappend macro_groups [[$iterm getInst] getName] $iterm
  dict set macro_roots [[$iterm getInst] getName] $old_net
}

set leaf_cache [dict create]
set count 0
dict for {macro_name iterms} $macro_groups {
  set old_net [dict get $macro_roots $macro_name]
  if {![dict exists $leaf_cache $old_net]} {
    dict set leaf_cache $old_net [clock_leaves $old_net]
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaf_cache $old_net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    set location [$driver getLocation]
    set distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for $macro_name"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create [block] [$best getMaster] clkbuf_macro_[incr count]]
  set macro_net [odb::dbNet_create [block] clknet_macro_$count]
  $macro_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $macro_net
    }
  }
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "cts: $count macro clock buffers beside the macros"

source flow/scan_reorder.tcl

# Time the ports against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup {*}$tree_repair_args -max_buffer_percent $hold_buffer_percent

# Free the delay cells for hold repair alone. The platform bars every xp size
# for pin access, but one HB4xp67 holds an input as long as three BUFx2.
set delay_cells [get_lib_cells $hold_delay_cells]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $delay_cells

# Buffer the ports that hold repair, the scan order and the clock tree left bare
puts "cts: [buffer_bare_ports] bare ports buffered"
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts 1
