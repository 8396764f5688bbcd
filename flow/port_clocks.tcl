# Port register clocks

# Port budgets count from the mean clock arrival at the registers, and a port
# register may lie at most 5% of the period from it. Where a port register's
# leaf arrives later than the margin, its leaf buffer and the buffer above it
# take the SLVT cell of the same size. The footprint is the same, so the
# routes stay as they are.

# Macros and clock gates have clock pins of their own, but no port budget
proc port_clock_exempt {pin} {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  return [expr {[string match fake* $master] || [string match ICG* $master]}]
}

proc speed_port_clocks {margin} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![port_clock_exempt $pin]} {
      lappend register_pins $pin
    }
  }
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $register_pins]}]

  # Collect the registers behind the shader and L2 ports
  set inputs [get_ports -filter "direction == input" {sh_* l2_*}]
  set outputs [get_ports -filter "direction == output" {sh_* l2_*}]
  set port_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend port_pins $pin
    }
  }

  # Find the clock buffers above the late ones
  set buffers [dict create]
  foreach pin $port_pins {
    if {[port_clock_exempt $pin] || [get_property $pin arrival_max_rise] - $mean <= $margin} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    for {set level 0} {$level < 2} {incr level} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      dict set buffers [$buffer getName] $buffer
      set iterm [$buffer findITerm A]
    }
  }

  # Swap each to its SLVT twin
  set swapped 0
  dict for {name buffer} $buffers {
    set master [[$buffer getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set twin [[ord::get_db] findMaster $faster]
    if {$twin eq "NULL"} {
      continue
    }
    $buffer swapMaster $twin
    puts "port clocks: $name $master -> $faster"
    incr swapped
  }
  puts [format "port clocks: mean arrival %.1f ps, %d buffers swapped above port registers later than %.1f ps" \
    $mean $swapped $margin]
  return $swapped
}
