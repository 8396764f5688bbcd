# Read-back of the hand-off views

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "SS"}]
set views_dir $results_dir/views
set work_dir $results_dir/reports/readback
file mkdir $work_dir
set lef_file $views_dir/$top_module.lef
set lib_file $views_dir/${top_module}_$corner.lib
set netlist_file $views_dir/$top_module.v
set sdc_view $views_dir/${top_module}_func.sdc
set top_name lsu_readback_top
set report_file $results_dir/reports/views_readback_$corner.rpt
set failures {}
set lines {}

proc note {line} {
  global lines
  puts "readback: $line"
  lappend lines $line
}

proc fail {line} {
  global failures
  note "FAIL $line"
  lappend failures $line
}

# Stop at once where the next step cannot run
proc stop {line} {
  global report_file
  puts "readback: FAIL $line"
  if {[info exists ::env(CHECK_EDIT)]} {
    set report_file [file rootname $report_file]_case.rpt
  }
  set out [open $report_file w]
  puts $out "FAIL $line"
  close $out
  exit 1
}

foreach file [list $lef_file $lib_file $netlist_file $sdc_view] {
  if {![file exists $file]} {
    stop "missing view $file"
  }
}

# Apply a broken view where a test case asks for one
if {[info exists ::env(CHECK_EDIT)]} {
  puts "readback: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Collect the block's ports from its netlist view
set ports {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
         -> direction range msb lsb name]} {
    lappend ports [list $direction $range $msb $lsb $name]
  } elseif {[llength $ports] > 0 && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {[llength $ports] == 0} {
  stop "no port declarations in $netlist_file"
}
set netlist_bits [dict create]
foreach port $ports {
  lassign $port direction range msb lsb name
  if {$range eq ""} {
    dict set netlist_bits $name $direction
    continue
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    dict set netlist_bits "$name\[$bit\]" $direction
  }
}
note "netlist view: [llength $ports] ports, [dict size $netlist_bits] bits"

# Write a top that instantiates the block once, port for port
set top_file $work_dir/$top_name.v
set out [open $top_file w]
set names {}
foreach port $ports {
  lappend names [lindex $port 4]
}
puts $out "module $top_name ([join $names {, }]);"
foreach port $ports {
  lassign $port direction range msb lsb name
  puts $out "  $direction [string trim "$range $name"];"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $out "  $top_module u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
note "wrote $top_file"

# Read the platform and the block views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lef_file
read_liberty $lib_file
read_verilog $top_file
if {[catch {link_design $top_name} message]} {
  stop "link of $top_name failed: $message"
}

# Compare the abstract's pins with the netlist's ports
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} {
  stop "no master $top_module in $lef_file"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
note "abstract: [dict size $lef_pins] signal pins"

# M7 left open to the chiplet: at least a third of the M7 tracks across the
# abstract's width, with no tolerance. A track is open where a wire of M7's
# minimum width fits between the abstract's M7 obstructions, at M7's minimum
# spacing from them. The tracks are the platform's M7 tracks, counted from the
# block's west edge as in the layout.
set m7 [[[ord::get_db] getTech] findLayer M7]
set track_origin ""
set tracks [open $platform_dir/openRoad/make_tracks.tcl]
while {[gets $tracks line] >= 0} {
  regexp {^\s*make_tracks\s+M7\s.*-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)} $line -> track_origin track_pitch
}
close $tracks
if {$track_origin eq ""} {
  fail "M7 reserve: no M7 tracks in the platform's track file"
} else {
  set dbu_per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set origin [expr {round($track_origin * $dbu_per_um)}]
  set pitch [expr {round($track_pitch * $dbu_per_um)}]
  set width [$master getWidth]
  set closed {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      lappend closed [list [$box xMin] [$box xMax]]
    }
  }
  set half [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set open 0
  set total 0
  for {set x $origin} {$x <= $width} {incr x $pitch} {
    incr total
    set free [expr {$x - $half >= 0 && $x + $half <= $width}]
    foreach span $closed {
      lassign $span low high
      if {$x + $half + $spacing > $low && $x - $half - $spacing < $high} {
        set free 0
        break
      }
    }
    incr open $free
  }
  set line [format "M7 reserve: %d of the abstract's %d M7 tracks open (%.2f%%, at least %d), %d M7 obstructions" \
    $open $total [expr {$total > 0 ? 100.0 * $open / $total : 0}] [expr {($total + 2) / 3}] [llength $closed]]
  if {$total > 0 && 3 * $open >= $total} {
    note $line
  } else {
    fail $line
  }
}

# Compare the model's pins with them
set lib_cells [get_lib_cells -quiet */$top_module]
if {[llength $lib_cells] != 1} {
  stop "[llength $lib_cells] library cells named $top_module in $lib_file"
}
set library [get_name [get_property $lib_cells library]]
set lib_pins [dict create]
foreach lib_pin [get_lib_pins -quiet $library/$top_module/*] {
  dict set lib_pins [get_name $lib_pin] [get_property $lib_pin direction]
}
note "model $library: [dict size $lib_pins] pins"

proc compare_pins {label have want} {
  set missing {}
  set wrong_direction {}
  dict for {name direction} $want {
    if {![dict exists $have $name]} {
      lappend missing $name
    } elseif {[dict get $have $name] ne $direction} {
      lappend wrong_direction "$name ([dict get $have $name] for $direction)"
    }
  }
  if {[llength $missing] > 0} {
    fail "$label lacks [llength $missing] pins: [lrange $missing 0 4]"
  }
  if {[llength $wrong_direction] > 0} {
    fail "$label has [llength $wrong_direction] pins of another direction: [lrange $wrong_direction 0 4]"
  }
}
compare_pins abstract $lef_pins $netlist_bits
compare_pins model $lib_pins $lef_pins
compare_pins netlist $netlist_bits $lib_pins

# Count the instance pins bound to model pins, since link only warns of a
# missing one
set block_pins [get_pins u_block/*]
set bound 0
foreach pin $block_pins {
  if {[dict exists $lib_pins [get_name $pin]]} {
    incr bound
  }
}
note "instance u_block: $bound of [llength $block_pins] pins bound to model pins"
if {$bound != [dict size $netlist_bits]} {
  fail "$bound pins of u_block are bound for [dict size $netlist_bits] ports"
}

# Check the clock pin
if {![dict exists $lib_pins clk] || ![get_property [get_lib_pins $library/$top_module/clk] is_clock]} {
  stop "clk is not a clock pin of the model"
}
note "clk is a clock pin of the model"

# Write the top's constraints from the block's functional view. Its reference
# pins lie inside the block, so they are dropped and the clock stays ideal: the
# timer then takes the model's clock tree delay off the block's arcs, and the
# budgets count from the block's registers again. The port drivers name a
# library that is not read here and are dropped too.
set top_sdc $work_dir/${top_name}_func.sdc
set in [open $sdc_view]
set out [open $top_sdc w]
set kept 0
set dropped 0
set pending ""
while {[gets $in line] >= 0} {
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1]
    continue
  }
  set line "$pending$line"
  set pending ""
  set command [lindex [split [string trim $line]] 0]
  if {$command eq "" || [string index $command 0] eq "#"} {
    continue
  }
  switch -- $command {
    create_clock - set_clock_uncertainty - set_max_delay - set_false_path - set_case_analysis - set_load {
      puts $out $line
      incr kept
    }
    set_input_delay - set_output_delay {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
      puts $out $line
      incr kept
    }
    set_timing_derate {
      if {[string match *get_lib_cells* $line]} {
        incr dropped
      } else {
        puts $out $line
        incr kept
      }
    }
    current_design - set_propagated_clock - set_driving_cell {
      incr dropped
    }
    default {
      stop "unexpected command in $sdc_view: [string range $line 0 120]"
    }
  }
}
close $in
# The chiplet's drivers are not in this session, so every input gets a 20 ps
# transition, the one of the model figures in the integration notes
puts $out "set_input_transition 20 \[all_inputs\]"
close $out
note "wrote $top_sdc: $kept commands kept, $dropped dropped"
read_sdc $top_sdc

# Report the insertion delay that the model states
set latency_file $work_dir/clock_latency_$corner.rpt
report_clock_latency -include_internal_latency -digits 1 > $latency_file
set in [open $latency_file]
set latency_text [read $in]
close $in
if {![regexp {rise -> rise\s.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $latency_text -> early late]} {
  stop "no clock latency of clk in $latency_file"
}
if {$early == 0.0 && $late == 0.0} {
  note "the model states no insertion delay at clk"
} else {
  note "insertion delay at clk from the model, rising edge with a 20 ps transition: early $early, late $late ps"
}

# Require a setup and a hold check on every shader and L2 pin
set free {}
set unconstrained {}
foreach pin $block_pins {
  set name [get_name $pin]
  if {$name eq "clk"} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {[string is double -strict $setup] && [string is double -strict $hold]
      && abs($setup) < 1e20 && abs($hold) < 1e20} {
    continue
  }
  if {[regexp {^(sh|l2)_} $name]} {
    lappend unconstrained $name
  } else {
    lappend free $name
  }
}
note "pins without both a setup and a hold check: [llength $free] outside the shader and L2 ports ([lrange $free 0 5])"
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] shader and L2 pins without both a setup and a hold check: [lrange $unconstrained 0 4]"
}

# Report the worst paths into and out of the block
set inputs [get_ports -filter "direction == input" {sh_* l2_*}]
set outputs [get_ports -filter "direction == output" {sh_* l2_*}]
foreach {label delay points} [list "into the block, setup" max [list -from $inputs] \
                                   "into the block, hold" min [list -from $inputs] \
                                   "out of the block, setup" max [list -to $outputs] \
                                   "out of the block, hold" min [list -to $outputs]] {
  set ends [find_timing_paths -path_delay $delay {*}$points]
  if {[llength $ends] == 0} {
    fail "no path $label"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  note [format "worst path %s: %s to %s, slack %.1f ps" $label \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $slack]
  report_checks -path_delay $delay {*}$points -digits 1
  if {$slack < 0} {
    fail [format "negative slack %s (%.1f ps)" $label $slack]
  }
}

# Write the summary
if {[info exists ::env(CHECK_EDIT)]} {
  set report_file [file rootname $report_file]_case.rpt
}
set out [open $report_file w]
foreach line $lines {
  puts $out $line
}
close $out
puts "readback: wrote $report_file"
if {[llength $failures] > 0} {
  puts "readback: FAIL [llength $failures] checks of the $corner views in $views_dir"
  exit 1
}
puts "readback: PASS $corner views in $views_dir"
