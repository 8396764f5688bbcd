# Shared steps of the flow scripts

# Tool-specific additions live under tools/hooks and are optional
proc run_hook {name} {
  set hook tools/hooks/$name.tcl
  if {[file exists $hook]} {
    puts "hook $hook"
    uplevel #0 [list source $hook]
  }
}

source flow/settings.tcl
run_hook settings

set results_dir $::env(RESULTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results_dir/reports

proc read_platform {} {
  global tech_lef cell_lefs macro_lefs corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global sdc_file platform_dir dont_use
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  run_hook parasitics
  set_dont_use $dont_use
}

# Repair slew, load and fanout, on the scan enable tree too. Under the case
# analysis of the functional constraints the timer gives the scan_en nets no
# real slew, so it is lifted for the repair and set back to 0.
proc repair_limits {} {
  global repair_design_args
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$repair_design_args
  set_case_analysis 0 [get_ports scan_en]
}

# Give the cut layers the platform's via resistance, which the technology LEF
# lacks, so that extraction counts the vias as sign-off does
proc set_via_resistance {} {
  global via_resistance
  dict for {layer ohms} $via_resistance {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
}

# Buffer every port whose net meets anything but a buffer, as the electrical
# sign-off check asks. An output gets a buffer of its own, since its driver may
# feed logic too.
proc buffer_bare_ports {} {
  global port_buffer
  set count 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  return $count
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Stages behind the clock tree time the ports against it
proc load_stage {stage} {
  global results_dir
  read_platform
  read_db $results_dir/$stage.odb
  set_via_resistance
  if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
  }
  set_layers
}

proc save_stage {stage {def 0}} {
  global results_dir
  write_db $results_dir/$stage.odb
  if {$def} {
    write_def $results_dir/$stage.def
  }
  puts "saved $results_dir/$stage.odb"
}


proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

proc to_dbu {um} {
  return [expr {round($um * [dbu])}]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}
