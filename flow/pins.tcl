# Pin placement

proc port_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Supply straps on a pin layer close tracks to pins
proc strap_spans {layer_name horizontal} {
  set spans {}
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}

proc track_positions {layer_name horizontal} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth]}]
  set spans [strap_spans $layer_name $horizontal]
  set free {}
  for {set track 0} {$track < $count} {incr track} {
    set position [expr {$origin + $track * $step}]
    set blocked 0
    foreach span $spans {
      if {$position > [lindex $span 0] - $keep_out && $position < [lindex $span 1] + $keep_out} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $position
    }
  }
  return $free
}

# Spread pins over an edge band, alternating between the given layers
proc pin_band {edge low high names layers} {
  global pin_tracks pin_used die_width die_height
  set horizontal [expr {$edge eq "left" || $edge eq "right"}]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    if {[[block] findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [to_dbu [expr {$low + ($index + 0.5) * $step}]]
    set best {}
    foreach position $pin_tracks($layer) {
      if {$position < [to_dbu $low] || $position >= [to_dbu $high] || [info exists pin_used($layer,$position)]} {
        continue
      }
      if {$best eq "" || abs($position - $target) < abs($best - $target)} {
        set best $position
      }
    }
    if {$best eq ""} {
      error "pins: no free $layer track for $name between $low and $high um"
    }
    set pin_used($layer,$best) 1
    set along [to_um $best]
    switch $edge {
      left { set location [list 0 $along] }
      right { set location [list $die_width $along] }
      bottom { set location [list $along 0] }
      top { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

foreach layer $pin_layers_west_east {
  set pin_tracks($layer) [track_positions $layer 1]
}
set pin_tracks($pin_layer_south) [track_positions $pin_layer_south 0]

set edge_low $pin_corner_avoidance
set edge_high [expr {$die_height - $pin_corner_avoidance}]

# Shader lanes on the west edge, lane 0 at the south end, control in the middle
set lane_band [expr {($edge_high - $edge_low - $west_control_band) / 32}]
for {set lane 0} {$lane < 32} {incr lane} {
  set low [expr {$edge_low + $lane * $lane_band}]
  if {$lane >= 16} {
    set low [expr {$low + $west_control_band}]
  }
  set names [concat \
    [port_bits sh_req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]] \
    [port_bits sh_req_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [list "sh_req_mask\[$lane\]"] \
    [port_bits sh_ret_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [list "sh_ret_mask\[$lane\]"]]
  pin_band left $low [expr {$low + $lane_band}] $names $pin_layers_west_east
}
set control_low [expr {$edge_low + 16 * $lane_band}]
pin_band left $control_low [expr {$control_low + $west_control_band}] [concat \
  sh_req_valid sh_req_ready [port_bits sh_req_wave 0 4] [port_bits sh_req_op 0 3] \
  [port_bits sh_req_scope 0 1] sh_ret_valid [port_bits sh_ret_kind 0 1] sh_ret_last \
  [port_bits sh_ret_wave 0 4]] $pin_layers_west_east
puts [format "pins: west lane bands of %.3f um, control band at %.3f um" $lane_band $control_low]

# L2 link on the east edge by byte, bytes 0 to 63 in the south half
set byte_band [expr {($edge_high - $edge_low - $east_control_band) / 128}]
for {set byte 0} {$byte < 128} {incr byte} {
  set low [expr {$edge_low + $byte * $byte_band}]
  if {$byte >= 64} {
    set low [expr {$low + $east_control_band}]
  }
  set names [concat \
    [port_bits l2_req_wdata [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
    [list "l2_req_be\[$byte\]"] \
    [port_bits l2_fill_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]]
  pin_band right $low [expr {$low + $byte_band}] $names $pin_layers_west_east
}
set control_low [expr {$edge_low + 64 * $byte_band}]
pin_band right $control_low [expr {$control_low + $east_control_band}] [concat \
  l2_req_valid l2_req_write l2_req_sys [port_bits l2_req_addr 7 47] \
  l2_req_credit l2_link_up l2_fill_valid] $pin_layers_west_east
puts [format "pins: east byte bands of %.3f um, control band at %.3f um" $byte_band $control_low]

# Clock, reset and scan on the south edge, in the middle channel of the bank row
set channel_low [expr {$row_x + 2 * $pair_width + $macro_halo}]
set channel_high [expr {$row_x + 2 * $pair_width + $bank_middle_gap - $macro_halo}]
pin_band bottom $channel_low $channel_high [concat \
  [port_bits scan_in 0 15] scan_en test_mode scan_clk clk rst_n [port_bits scan_out 0 15]] \
  [list $pin_layer_south]
puts [format "pins: south channel %.3f to %.3f um" $channel_low $channel_high]
