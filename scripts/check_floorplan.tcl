# Floorplan and scan check

source flow/common.tcl

set stage $::env(CHECK_STAGE)
read_platform
read_db $results_dir/$stage.odb
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures 0
set passes 0

proc result {ok name detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL %-28s %s" $name $detail]
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]

# Outline and utilization
set ratio [expr {$core_height / $core_width}]
result [expr {$ratio >= 1.0 && $ratio <= 1.3}] outline \
  [format "core %.3f x %.3f um, height over width %.3f (long west and east edges, at most 1.3)" $core_width $core_height $ratio]

set synth_property [odb::dbDoubleProperty_find [block] synth_cell_area]
set macro_property [odb::dbDoubleProperty_find [block] macro_area]
if {$synth_property eq "NULL" || $macro_property eq "NULL"} {
  result 0 utilization "the floorplan did not record the synthesized area"
} else {
  set start [expr {100.0 * ([$synth_property getValue] + [$macro_property getValue]) / $core_area}]
  result [near $start [expr {100 * $core_utilization}] 1.0] utilization \
    [format "%.2f%% of the core at the floorplan, target %.0f%% within 1 point" $start [expr {100 * $core_utilization}]]
}

set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set macros {}
set cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts [format "INFO %-28s %.2f%% of the core with %d cells and the macros" "utilization $stage" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $logic_cells]

set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0}]
result [expr {$logic_cells > 0 && $slvt_share <= 32.0}] "SLVT share" \
  [format "%.1f%% of %d cells (at most 32%%)" $slvt_share $logic_cells]

# Macros by master, in index order of their instance paths
proc index_key {name} {
  set key {}
  foreach number [regexp -all -inline {\d+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

proc ordered_macros {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [index_key [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

set banks [ordered_macros fakeram_256x64]
set tags [ordered_macros fakeram7_64x256]
set masks [ordered_macros fakeregfile_64x64]
result [expr {[llength $banks] == 16 && [llength $tags] == 1 && [llength $masks] == 8}] "macro count" \
  "[llength $banks] data banks, [llength $tags] tag, [llength $masks] dirty masks (16, 1, 8)"

# Place, grid and overlap of every macro
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[[block] findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
set legal 1
set details {}
foreach inst $macros {
  lassign [box_um $inst] x1 y1 x2 y2
  if {$x1 < $core_lx - 0.001 || $y1 < $core_ly - 0.001 || $x2 > $core_ux + 0.001 || $y2 > $core_uy + 0.001} {
    set legal 0
    lappend details "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend details "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($pin_y - $m4_origin) % $m4_step != 0} {
      set legal 0
      lappend details "[$inst getName] pins off the M4 tracks"
    }
    break
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um $other] ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      set legal 0
      lappend details "[$inst getName] overlaps [$other getName]"
    }
  }
}
result $legal "macro legality" [expr {$legal ? "inside the core, fixed, pins on M4 tracks, no overlap" : [lrange $details 0 4]}]

# Data banks in facing pairs, 0 to 7 on the south edge and 8 to 15 on the north edge
set ok 1
set details {}
foreach inst $banks slot [lsearch -all $banks *] {
  lassign [box_um $inst] x1 y1 x2 y2
  set orientation [$inst getOrient]
  set member [expr {$slot % 2}]
  if {$slot < 8} {
    set want [expr {$member == 0 ? "MY" : "R0"}]
    set edge_ok [near $y1 $core_ly 0.1]
  } else {
    set want [expr {$member == 0 ? "R180" : "MX"}]
    set edge_ok [near $y2 $core_uy 0.1]
  }
  if {$orientation ne $want || !$edge_ok} {
    set ok 0
    lappend details "bank $slot is $orientation at [format %.2f,%.2f $x1 $y1]"
  }
  if {$member == 1} {
    lassign [box_um [lindex $banks [expr {$slot - 1}]]] lx1 ly1 lx2 ly2
    if {![near [expr {$x1 - $lx2}] $bank_channel 0.1]} {
      set ok 0
      lappend details [format "channel of banks %d and %d is %.2f um" [expr {$slot - 1}] $slot [expr {$x1 - $lx2}]]
    }
  }
  if {$slot % 8 > 0 && [lindex [box_um [lindex $banks [expr {$slot - 1}]]] 0] >= $x1} {
    set ok 0
    lappend details "bank $slot is not east of bank [expr {$slot - 1}]"
  }
}
result $ok "data bank rows" [expr {$ok ? "pairs MY/R0 south and R180/MX north, pins facing $bank_channel um channels, west to east" : [lrange $details 0 4]}]

# Tag macro in the centre, pins facing west
set ok [expr {[llength $tags] == 1}]
if {$ok} {
  set tag [lindex $tags 0]
  lassign [box_um $tag] x1 y1 x2 y2
  set dx [expr {($x1 + $x2) / 2 - ($core_lx + $core_ux) / 2}]
  set dy [expr {($y1 + $y2) / 2 - ($core_ly + $core_uy) / 2}]
  set ok [expr {[$tag getOrient] eq "R0" && abs($dx) <= 5 && abs($dy) <= 5}]
  set detail [format "%s, centre %.1f um east and %.1f um north of the core centre (within 5)" [$tag getOrient] $dx $dy]
} else {
  set detail "no tag macro"
}
result $ok "tag macro" $detail

# Dirty masks just inside the bank rows, pins west, 0 to 3 south and 4 to 7 north. A
# north-south line through a mask may cross the two banks and that mask, nothing more.
set south_row_top [tcl::mathfunc::max {*}[lmap inst [lrange $banks 0 7] {lindex [box_um $inst] 3}]]
set north_row_bottom [tcl::mathfunc::min {*}[lmap inst [lrange $banks 8 15] {lindex [box_um $inst] 1}]]
set macro_boxes [lmap inst $macros {box_um $inst}]
set ok [expr {[llength $masks] == 8}]
set details {}
set worst_line 0.0
foreach inst $masks slot [lsearch -all $masks *] {
  lassign [box_um $inst] x1 y1 x2 y2
  set gap [expr {$slot < 4 ? $y1 - $south_row_top : $north_row_bottom - $y2}]
  if {[$inst getOrient] ne "R0" || abs($gap - $dirty_row_gap) > 0.1} {
    set ok 0
    lappend details [format "mask %d is %s at %.2f,%.2f, %.2f um from its bank row" $slot [$inst getOrient] $x1 $y1 $gap]
  }
  for {set x [expr {$x1 + 0.05}]} {$x < $x2} {set x [expr {$x + 0.1}]} {
    set blocked 0.0
    foreach box $macro_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x && $x < $bx2} {
        set blocked [expr {$blocked + $by2 - $by1}]
      }
    }
    set worst_line [expr {max($worst_line, $blocked)}]
  }
  foreach box $macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x1 && $x1 - $dirty_channel < $bx2 && $by1 < $y2 && $y1 < $by2} {
      set ok 0
      lappend details "mask $slot has a macro within $dirty_channel um west of its pins"
    }
  }
}
set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]
set mask_height [to_um [[[lindex $masks 0] getMaster] getHeight]]
set allowed [expr {2 * $bank_height + $mask_height}]
if {$worst_line > $allowed + 0.01} {
  set ok 0
  lappend details [format "a north-south line through a mask crosses %.1f um of macros" $worst_line]
}
result $ok "dirty mask rows" [expr {$ok ? [format "R0, %.1f um from the bank rows, %.1f um free west of the pins, at most %.1f um of macros on a line through a mask (%.1f)" $dirty_row_gap $dirty_channel $worst_line $allowed] : [lrange $details 0 3]}]

# Keep-outs: no logic cell within the halo of a macro
set halo_boxes {}
foreach inst $macros {
  lassign [box_um $inst] x1 y1 x2 y2
  lappend halo_boxes [list [expr {$x1 - $macro_halo + 0.001}] [expr {$y1 - $macro_halo + 0.001}] \
    [expr {$x2 + $macro_halo - 0.001}] [expr {$y2 + $macro_halo - 0.001}]]
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [box_um $inst] x1 y1 x2 y2
  foreach halo $halo_boxes {
    lassign $halo hx1 hy1 hx2 hy2
    if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] "macro halos" \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# Pins: side, layer and order
proc pin_of {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  return {}
}

set die_ux [to_um [$die xMax]]
set unplaced {}
set wrong_side {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [pin_of $name]
  if {$pin eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $pin layer x1 y1 x2 y2
  if {[string match sh_* $name]} {
    set ok [expr {$x1 <= 0.001 && $layer in $pin_layers_west_east}]
  } elseif {[string match l2_* $name]} {
    set ok [expr {$x2 >= $die_ux - 0.001 && $layer in $pin_layers_west_east}]
  } else {
    set ok [expr {$y1 <= 0.001 && $layer eq $pin_layer_south}]
  }
  if {!$ok} {
    lappend wrong_side "$name ($layer at [format %.2f,%.2f $x1 $y1])"
  }
}
result [expr {[llength $unplaced] == 0}] "pins placed" "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {[llength $wrong_side] == 0}] "pin sides and layers" \
  "sh_* west and l2_* east on $pin_layers_west_east, the rest south on $pin_layer_south: [llength $wrong_side] misplaced [lrange $wrong_side 0 3]"

proc span_of {names} {
  set low 1e9
  set high -1e9
  foreach name $names {
    set pin [pin_of $name]
    if {$pin eq ""} {
      continue
    }
    set center [expr {([lindex $pin 2] + [lindex $pin 4]) / 2}]
    set low [expr {min($low, $center)}]
    set high [expr {max($high, $center)}]
  }
  return [list $low $high]
}

proc bits {name low high} {
  set result {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

set bands {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    lappend bands [list control [span_of [concat sh_req_valid sh_req_ready sh_ret_valid sh_ret_last \
      [bits sh_req_wave 0 4] [bits sh_req_op 0 3] [bits sh_req_scope 0 1] [bits sh_ret_kind 0 1] [bits sh_ret_wave 0 4]]]]
  }
  lappend bands [list "lane $lane" [span_of [concat [bits sh_req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]] \
    [bits sh_req_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] [list "sh_req_mask\[$lane\]"] \
    [bits sh_ret_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] [list "sh_ret_mask\[$lane\]"]]]]
}
set ok 1
set widest 0
set details {}
set previous_high -1
foreach band $bands {
  lassign $band label span
  lassign $span low high
  if {$low <= $previous_high} {
    set ok 0
    lappend details "$label starts at [format %.2f $low] below the band before it"
  }
  if {[string match lane* $label]} {
    set widest [expr {max($widest, $high - $low)}]
  }
  set previous_high $high
}
if {$widest > 8.5} {
  set ok 0
  lappend details [format "a lane spans %.2f um" $widest]
}
result $ok "west pin order" [expr {$ok ? [format "lanes 0 to 31 south to north, control between 15 and 16, widest lane %.2f um (8.5)" $widest] : [lrange $details 0 3]}]

set bands {}
for {set byte 0} {$byte < 128} {incr byte} {
  if {$byte == 64} {
    lappend bands [list control [span_of [concat l2_req_valid l2_req_write l2_req_sys l2_req_credit l2_link_up l2_fill_valid \
      [bits l2_req_addr 7 47]]]]
  }
  lappend bands [list "byte $byte" [span_of [concat [bits l2_req_wdata [expr {8 * $byte}] [expr {8 * $byte + 7}]] \
    [list "l2_req_be\[$byte\]"] [bits l2_fill_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]]]]
}
set ok 1
set details {}
set previous_high -1
foreach band $bands {
  lassign $band label span
  lassign $span low high
  if {$low <= $previous_high} {
    set ok 0
    lappend details "$label starts at [format %.2f $low] below the band before it"
  }
  if {$label eq "byte 63" && $high > ($core_ly + $core_uy) / 2 + 3} {
    set ok 0
    lappend details "byte 63 ends above the middle of the edge"
  }
  set previous_high $high
}
result $ok "east pin order" [expr {$ok ? "bytes 0 to 127 south to north, bytes 0 to 63 on the south half, control between 63 and 64" : [lrange $details 0 3]}]

set bank_3 [lindex $banks 3]
set bank_4 [lindex $banks 4]
set ok 1
if {$bank_3 ne "" && $bank_4 ne ""} {
  set channel_low [lindex [box_um $bank_3] 2]
  set channel_high [lindex [box_um $bank_4] 0]
  foreach name [concat clk rst_n scan_clk scan_en test_mode [bits scan_in 0 15] [bits scan_out 0 15]] {
    set pin [pin_of $name]
    if {$pin eq "" || [lindex $pin 1] < $channel_low || [lindex $pin 3] > $channel_high} {
      set ok 0
    }
  }
  set detail [format "clock, reset and scan pins between %.2f and %.2f um" $channel_low $channel_high]
} else {
  set ok 0
  set detail "no middle channel without banks 3 and 4"
}
result $ok "south channel pins" $detail

# Supply pins on M8 and M9, signal layers up to M7
set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [[block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {$supply_layers eq {M8 M9}}] "supply pins" "VDD and VSS pins on [join $supply_layers {, }] (M8, M9)"

set top_signal [lindex [split $signal_layers -] 1]
set routed_on_top {}
set signal_top [[[ord::get_db] getTech] findLayer $top_signal]
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$signal_top getRoutingLevel]} {
      lappend routed_on_top [$net getName]
      break
    }
  }
}
result [expr {$top_signal in {M1 M2 M3 M4 M5 M6 M7} && [llength $routed_on_top] == 0}] "signal layers" \
  "signal routing $signal_layers, [llength $routed_on_top] nets above $top_signal"

# M7 openings: the bands in the core, evenly spaced, and the core margins;
# no supply shape on M7 inside any of them
source flow/m7_reserve.tcl
set openings [m7_openings]
set bands {}
set margins {}
foreach opening $openings {
  lassign [lmap x $opening {to_um $x}] x1 x2
  if {$x1 >= $core_lx && $x2 <= $core_ux} {
    lappend bands [list $x1 $x2]
  } else {
    lappend margins [list $x1 $x2]
  }
}
set ok [expr {[llength $bands] == $m7_band_count}]
set periods {}
set previous {}
foreach band $bands {
  lassign $band x1 x2
  if {$previous ne ""} {
    lappend periods [expr {$x1 - $previous}]
  }
  set previous $x1
}
set m7_pitch [to_um [[[[ord::get_db] getTech] findLayer M7] getPitch]]
if {[llength $periods] > 0 && [tcl::mathfunc::max {*}$periods] - [tcl::mathfunc::min {*}$periods] > 2 * $m7_pitch} {
  set ok 0
}
set grid_in_openings 0
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer_names {}
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach via_box [$via getBoxes] {
          lappend layer_names [[$via_box getTechLayer] getName]
        }
      } else {
        lappend layer_names [[$box getTechLayer] getName]
      }
      if {"M7" ni $layer_names} {
        continue
      }
      foreach opening $openings {
        lassign $opening x1 x2
        if {[$box xMin] < $x2 && [$box xMax] > $x1} {
          incr grid_in_openings
          break
        }
      }
    }
  }
}
if {$grid_in_openings > 0} {
  set ok 0
}
result $ok "M7 bands" [format "%d bands, periods %s um, %d margins %s um, %d grid shapes on M7 inside them" \
  [llength $bands] [lsort -unique [lmap period $periods {format %.2f $period}]] \
  [llength $margins] [lmap margin $margins {format %.3f-%.3f {*}$margin}] $grid_in_openings]

# M7 reserve: at least a third of the die's M7 tracks open in the abstract,
# counted as the abstract writer opens them, with no tolerance
lassign [m7_track_count $openings] m7_open m7_tracks
result [expr {$m7_tracks > 0 && 3 * $m7_open >= $m7_tracks}] "M7 reserve" \
  [format "%d of the die's %d M7 tracks open to the chiplet (%.2f%%, at least %d)" \
  $m7_open $m7_tracks [expr {$m7_tracks > 0 ? 100.0 * $m7_open / $m7_tracks : 0}] \
  [expr {($m7_tracks + 2) / 3}]]

# Scan: every flop a scan flop on one of the chains
proc through_buffers {net} {
  set reached {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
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
        lappend reached [list pin $iterm]
      }
    }
  }
  return $reached
}

set plain_flops {}
set scan_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDFH* $master_name] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set unclocked {}
foreach inst $scan_flops {
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
result [expr {[llength $plain_flops] == 0 && [llength $unclocked] == 0 && [llength $scan_flops] > 0}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan, [llength $unclocked] without a clock [lrange [concat $plain_flops $unclocked] 0 2]"

set first_stages {}
set rst_bterm [[block] findBTerm rst_n]
if {$rst_bterm ne "NULL" && [$rst_bterm getNet] ne "NULL"} {
  foreach hit [through_buffers [$rst_bterm getNet]] {
    lassign $hit kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "D"} {
      lappend first_stages [[$object getInst] getName]
    }
  }
}

set on_chain [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last {}
  while {1} {
    set next {}
    set ends {}
    foreach hit [through_buffers $net] {
      lassign $hit kind object
      if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      } elseif {$kind eq "port" && [string match scan_out* $object]} {
        lappend ends $object
      }
    }
    if {[llength $next] == 1 && [llength $ends] == 0} {
      set inst [lindex $next 0]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend chain_faults "chain $chain loops at [$inst getName]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain stops at [$inst getName]"
        break
      }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL"} {
        lappend chain_faults "[$inst getName] has no scan enable"
      }
    } elseif {[llength $next] == 0 && $ends eq [list "scan_out\[$chain\]"]} {
      break
    } else {
      lappend chain_faults "chain $chain forks or ends wrongly after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [$last getName] in $first_stages} {
    lappend chain_faults "chain $chain ends on synchronizer first stage [$last getName]"
  }
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
set balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $chain_faults] == 0 && $missing == 0 && $balance <= 4}] "scan chains" \
  "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops (within 4), $missing flops off the chains, none ending on [llength $first_stages] synchronizer first stages [lrange $chain_faults 0 2]"

# Scan enable reaches every scan flop
set enable_pins 0
set enable_bterm [[block] findBTerm scan_en]
if {$enable_bterm ne "NULL" && [$enable_bterm getNet] ne "NULL"} {
  foreach hit [through_buffers [$enable_bterm getNet]] {
    lassign $hit kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
      incr enable_pins
    }
  }
}
result [expr {$enable_pins >= [llength $scan_flops] && [llength $scan_flops] > 0}] "scan enable" \
  "scan_en reaches $enable_pins of [llength $scan_flops] scan flops"

puts "check_floorplan: $passes passed, $failures failed on $results_dir/$stage.odb"
if {$failures > 0} {
  exit 1
}
exit 0
