# Functional ECO on the routed database

source flow/common.tcl
source flow/report.tcl
source flow/scan_chains.tcl

# The revision starts from the frozen layout and writes its own stage files
set base_dir $::env(ECO_BASE_DIR)
read_platform
read_db $base_dir/6_final.odb
set_via_resistance
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# Index the registers by their RTL names, which the database keeps with
# escaped brackets
set registers [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register_output {rtl_name} {
  global registers
  if {![dict exists $registers $rtl_name]} {
    error "eco: no register $rtl_name"
  }
  return [[[dict get $registers $rtl_name] findITerm QN] getNet]
}

# Take the spares in name order. Their dont_touch, which kept repairs off them,
# is lifted on the ones used.
set spares {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_[0-9]+$} [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
set spares [lsort -dictionary -index 0 $spares]
set used_spares {}
proc take_spare {master_name} {
  global spares used_spares
  foreach entry $spares {
    lassign $entry name spare
    if {[lsearch $used_spares $name] >= 0 || [[$spare getMaster] getName] ne $master_name} {
      continue
    }
    lappend used_spares $name
    $spare setDoNotTouch 0
    return $spare
  }
  error "eco: no spare $master_name left"
}

proc spare_left {master_name} {
  global spares used_spares
  foreach entry $spares {
    lassign $entry name spare
    if {[lsearch $used_spares $name] < 0 && [[$spare getMaster] getName] eq $master_name} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Reconnect a pin and remember both nets for rerouting
set touched_nets {}
proc hook {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net
}

# Nets and cells take different names, because a Verilog netlist can't hold
# both under one name
proc new_net {name} {
  return [odb::dbNet_create [block] eco_${name}_net]
}

# Drive a new net from a spare gate on the given inputs
proc spare_gate {master_name name inputs} {
  set gate [take_spare $master_name]
  foreach {pin net} $inputs {
    hook $gate $pin $net
  }
  set output [new_net $name]
  hook $gate Y $output
  puts "eco: [$gate getName] ($master_name) drives [$output getName]"
  return $output
}

# Find room for a new cell in a run of abutting fill cells of one row, the
# run nearest to a point, and take those fill cells out. The rest of the run
# is filled again before routing.
set fill_rows [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
proc take_room {width near_x near_y} {
  global fill_rows
  set best ""
  dict for {y fills} $fill_rows {
    if {$best ne "" && abs($y - $near_y) >= [lindex $best 0]} {
      continue
    }
    set fills [lsort -integer -index 0 $fills]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] start
      set end $start
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fills $last] x fill_width
        if {$x != $end} {
          break
        }
        set end [expr {$x + $fill_width}]
        if {$end - $start >= $width} {
          set distance [expr {abs($start - $near_x) + abs($y - $near_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $y $first $last $start]
          }
          break
        }
      }
    }
  }
  lassign $best distance y first last start
  set fills [lsort -integer -index 0 [dict get $fill_rows $y]]
  set orient [[lindex [lindex $fills $first] 2] getOrient]
  foreach entry [lrange $fills $first $last] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fill_rows $y [lreplace $fills $first $last]
  return [list $start $y $orient]
}

# Create a cell near a point, in room taken from the fill
set new_cells {}
proc place_new {master_name name near_x near_y} {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  lassign [take_room [$master getWidth] $near_x $near_y] x y orient
  set inst [odb::dbInst_create [block] $master eco_$name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  puts [format "eco: new %s (%s) at %.2f %.2f um" eco_$name $master_name [to_um $x] [to_um $y]]
  return $inst
}

proc new_gate {master_name name near inputs} {
  lassign [inst_center $near] near_x near_y
  set gate [place_new $master_name $name $near_x $near_y]
  foreach {pin net} $inputs {
    hook $gate $pin $net
  }
  set output [new_net $name]
  hook $gate Y $output
  return $output
}

# Copy the logic between some nets and a register's D beside the original, fed
# from other nets, to drive the D of another register. Side inputs stay on the
# nets that the original cells read.
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}]
}
proc copy_cone {register pairs target name} {
  set substitutions [dict create]
  set pending {}
  foreach {from to} $pairs {
    dict set substitutions [$from getName] $to
    lappend pending $from
  }

  # Find the cells that the substituted nets reach
  set cone [dict create]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![combinational $inst]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  # Keep the cells that also lie in the register's fan-in
  set fanin [dict create]
  set pending [list [[$register findITerm D] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![dict exists $cone [$inst getName]] || [dict exists $fanin [$inst getName]]} {
        continue
      }
      dict set fanin [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # Create the copies beside the originals, then wire them
  set copies [dict create]
  set index 0
  dict for {original inst} $fanin {
    lassign [inst_center $inst] x y
    set copy [place_new [[$inst getMaster] getName] ${name}_[incr index] $x $y]
    dict set copies $original $copy
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set copy_net [new_net ${name}_$index]
        hook $copy [[$output getMTerm] getName] $copy_net
        dict set substitutions [[$output getNet] getName] $copy_net
      }
    }
  }
  dict for {original inst} $fanin {
    set copy [dict get $copies $original]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {[dict exists $substitutions [$net getName]]} {
        set net [dict get $substitutions [$net getName]]
      }
      hook $copy [[$input getMTerm] getName] $net
    }
  }
  hook $target D [dict get $substitutions [[[$register findITerm D] getNet] getName]]
  puts "eco: [dict size $fanin] cells of the D logic of [$register getName] copied for [$target getName]"
}

global_route -start_incremental

# The two flops are spares on the tag macro's clock leaf
set miss_flop [take_spare SDFHx1_ASAP7_75t_L]
set miss_bit_n [new_net miss_bit_n]
hook $miss_flop QN $miss_bit_n
set system_flop [take_spare SDFHx1_ASAP7_75t_L]
set system_n [new_net system_miss_n]
hook $system_flop QN $system_n

# Stage CTRL bit 1 as bit 0 is staged, from bit 1 of lane 0's data
copy_cone [dict get $registers u_issue.cmp_ctrl_value] [list \
  [register_output {u_issue.replay_lane_data[0]}] [register_output {u_issue.replay_lane_data[1]}] \
  [register_output {u_coalescer.g_lane[0].lane_data[0]}] [register_output {u_coalescer.g_lane[0].lane_data[1]}]] \
  $miss_flop miss_next

# Store CTRL bit 1 as bit 0 is stored
copy_cone [dict get $registers u_config.write_through] [list \
  [register_output u_config.write_through] $system_n \
  [register_output u_issue.cmp_ctrl_value] $miss_bit_n] \
  $system_flop system_next

# Name the flops as synthesis names them, so that equivalence pairs them
$miss_flop rename {u_issue.cmp_ctrl_miss$_DFF_P_}
$system_flop rename {u_config.system_miss$_DFFE_PP_}

# A system-scope load under SYSTEM_MISS. The scope flops lie far from the
# spares and have weak outputs, so a new gate beside them drives the way
# there. At x2 it took 76 ps into that wire at the slow corner, with a slew of
# 114 ps into the spare, on a path to a data bank's enable; x4 drives it.
set scope_flop [dict get $registers {u_issue.cmp_scope[1]}]
set scope_n [new_gate OR2x4_ASAP7_75t_L scope_n $scope_flop \
  [list A [register_output {u_issue.cmp_scope[0]}] B [register_output {u_issue.cmp_scope[1]}]]]
set system_load_n [spare_gate OR2x2_ASAP7_75t_L system_load_n [list A $scope_n B $system_n]]

# Tell whether a cell reaches the tag macro's write data within a few cells
proc feeds_tag_write {inst tag depth} {
  set level [list $inst]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach current $level {
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[$load getInst] eq $tag} {
            if {[string match wd_in* [[$load getMTerm] getName]]} {
              return 1
            }
            continue
          }
          lappend next [$load getInst]
        }
      }
    }
    set level $next
  }
  return 0
}

# A way without the system-coherent flag fails such a load's epoch compare:
# bit 0 of the way's epoch reaches the compare as the complement of the
# current epoch's bit 0. The tag row merge of a fill keeps the stored bit.
set tag ""
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $tag_macro_master} {
    set tag $inst
  }
}
set epoch_n [register_output {u_tag_stage.epoch[0]}]
foreach way {0 1 2 3} {
  set system_bit [[$tag findITerm "rd_out\[[expr {64 * $way + 36}]\]"] getNet]
  set epoch_bit [[$tag findITerm "rd_out\[[expr {64 * $way + 37}]\]"] getNet]
  set kill [spare_gate NOR2x1_ASAP7_75t_L kill_$way [list A $system_load_n B $system_bit]]
  set keep [spare_gate INVx1_ASAP7_75t_L keep_$way [list A $kill]]
  set select [list A1 $epoch_bit A2 $keep B1 $epoch_n B2 $kill]
  if {[spare_left AO22x1_ASAP7_75t_L]} {
    set seen_bit [spare_gate AO22x1_ASAP7_75t_L epoch_$way $select]
  } else {
    set seen_bit [new_gate AO22x1_ASAP7_75t_L epoch_$way [driver_of $kill] $select]
  }

  # Move every load of the bit but the row merge, which leads to the macro's write data
  set moved 0
  set kept 0
  foreach iterm [$epoch_bit getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^(spare|eco)_} [$inst getName]]} {
      continue
    }
    if {[feeds_tag_write $inst $tag 4]} {
      incr kept
      continue
    }
    hook $inst [[$iterm getMTerm] getName] $seen_bit
    incr moved
  }
  puts "eco: way $way epoch bit 0, $moved compare loads moved, $kept merge loads kept"
  if {$moved == 0 || $kept != 1} {
    error "eco: way $way epoch bit 0 has $moved compare loads and $kept merge loads"
  }
}

# Put both flops into the chain that passes nearest, behind that chain's flop
lassign [inst_center $miss_flop] miss_x miss_y
set best ""
foreach members [traced_chains] {
  foreach current [lrange $members 0 end-1] following [lrange $members 1 end] {
    lassign [inst_center $current] x y
    set distance [expr {abs($x - $miss_x) + abs($y - $miss_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $current $following]
    }
  }
}
lassign $best distance before after
set enable [[$before findITerm SE] getNet]
hook $miss_flop SE $enable
hook $system_flop SE $enable
hook $miss_flop SI [[$after findITerm SI] getNet]
hook $system_flop SI $miss_bit_n
hook $after SI [spare_gate BUFx2_ASAP7_75t_L scan_hold [list A $system_n]]
puts [format "eco: both flops join the chain after %s, %.1f um away" [$before getName] [to_um $distance]]

# Route the changed nets again
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
filler_placement $filler_masters
global_connect
global_route -end_incremental
puts "eco: [llength $used_spares] spare cells used, [llength $new_cells] cells added, $rerouted nets routed again"
detailed_route -output_drc $results_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations
set violations [open $results_dir/reports/5_route_violations.txt w]
puts $violations "router violations [detailed_route_num_drvs]"
close $violations

# Write the revision's database, netlist and chains
global_connect
check_placement
write_chain_file [traced_chains]
write_verilog $results_dir/6_final.v
save_stage 6_final 1

# Time the revision on extracted wires, as the final stage does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/6_final.spef
}
read_constraints
report_stage 6_final
report_checks -path_delay max -group_path_count 5 -corner slow -format end
report_checks -path_delay min -group_path_count 5 -corner fast -format end

# Report the changed paths at both corners
set changed_pins [get_pins [list "[$miss_flop getName]/D" "[$system_flop getName]/D" \
  "[$miss_flop getName]/SI" "[$system_flop getName]/SI" "[$after getName]/SI"]]
report_checks -to $changed_pins -path_delay min_max -corner slow -format end
report_checks -to $changed_pins -path_delay min -corner fast -format end
foreach way {0 1 2 3} {
  report_checks -through [get_nets eco_epoch_${way}_net] -path_delay max -corner slow -format end
}
