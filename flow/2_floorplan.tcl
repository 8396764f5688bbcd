# Floorplan and power grid

source flow/common.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints

# Derive the outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# Find the macros by master, in index order of their instance paths
proc index_key {name} {
  set key {}
  foreach number [regexp -all -inline {\d+} $name] {
    lappend key [format %06d $number]
  }
  return [join $key .]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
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

# Shift a macro so that its M4 signal pins sit on M4 tracks
proc snap_pins_to_track {inst direction} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  set track_grid [[block] findTrackGrid $layer]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set origin [lindex [$track_grid getGridPatternY 0] 0]
  set pitch [lindex [$track_grid getGridPatternY 0] 2]
  set offset [expr {($pin_y - $origin) % $pitch}]
  if {$offset == 0} {
    return
  }
  set shift [expr {$direction > 0 ? $pitch - $offset : -$offset}]
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
}

proc put_macro {inst x y orientation direction} {
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  snap_pins_to_track $inst $direction
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-5s at %8.3f %8.3f" [$inst getName] $orientation \
    [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]]]
}

# Place the data banks in pairs facing a shared channel, 0 to 7 south and 8 to 15 north
set banks [macros_of fakeram_256x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width + $bank_middle_gap}]
set row_x [expr {$core_lx + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
foreach bank $banks slot [lsearch -all $banks *] {
  set half [expr {$slot / 8}]
  set pair [expr {($slot % 8) / 2}]
  set member [expr {$slot % 2}]
  set x [expr {$row_x + $pair * $pair_width + $member * ($bank_width + $bank_channel)}]
  if {$pair >= 2} {
    set x [expr {$x + $bank_middle_gap}]
  }
  if {$half == 0} {
    set orientation [expr {$member == 0 ? "MY" : "R0"}]
    put_macro $bank $x $core_ly $orientation 1
  } else {
    set orientation [expr {$member == 0 ? "R180" : "MX"}]
    put_macro $bank $x [expr {$core_uy - $bank_height}] $orientation -1
  }
}

# Place the tag macro in the centre with its pins facing west
set tag [lindex [macros_of fakeram7_64x256] 0]
set tag_master [$tag getMaster]
set tag_x [expr {$core_lx + ($core_width - [to_um [$tag_master getWidth]]) / 2}]
set tag_y [expr {$core_ly + ($core_height - [to_um [$tag_master getHeight]]) / 2}]
put_macro $tag $tag_x $tag_y R0 1

# Place the dirty masks just inside the bank rows with their pins facing west,
# masks 0 to 3 above the south row and 4 to 7 below the north row. From west to
# east they take turns between the rows, so that a north-south line crosses at
# most one of them. The slots are the two halves of the middle gap and the bank
# halves from the east half of bank 4 to the west half of bank 7, which keeps
# them clear of the bank channels and of the tag macro.
set masks [macros_of fakeregfile_64x64]
set mask_master [[lindex $masks 0] getMaster]
set mask_width [to_um [$mask_master getWidth]]
set mask_height [to_um [$mask_master getHeight]]
set gap_space [expr {($bank_middle_gap - 2 * $mask_width) / 3}]
set gap_x [expr {[to_um [[[lindex $banks 3] getBBox] xMax]] + $gap_space}]
set slots [list $gap_x [expr {$gap_x + $mask_width + $gap_space}]]
foreach bank [lrange $banks 4 7] {
  set bank_x [to_um [[$bank getBBox] xMin]]
  lappend slots $bank_x [expr {$bank_x + $mask_width}]
}
set slots [lrange [lreplace $slots 2 2] 0 7]
foreach mask $masks slot [lsearch -all $masks *] {
  if {$slot < 4} {
    set x [lindex $slots [expr {2 * $slot}]]
    set y [expr {$core_ly + $bank_height + $dirty_row_gap}]
    put_macro $mask $x $y R0 1
  } else {
    set x [lindex $slots [expr {2 * ($slot - 4) + 1}]]
    set y [expr {$core_uy - $bank_height - $dirty_row_gap - $mask_height}]
    put_macro $mask $x $y R0 -1
  }
}

# Cut rows around the macros and insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve M7 bands for the chiplet routes
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_pitch [to_um [$m7 getPitch]]
set band_period [expr {$core_width / $m7_band_count}]
set band_tracks [expr {round($band_period * $m7_band_share / $m7_pitch)}]
set band_width [expr {$band_tracks * $m7_pitch}]
set m7_bands {}
for {set band 0} {$band < $m7_band_count} {incr band} {
  set center [expr {$core_lx + ($band + 0.5) * $band_period}]
  set x1 [expr {$center - $band_width / 2}]
  set x2 [expr {$center + $band_width / 2}]
  odb::dbObstruction_create [block] $m7 [to_dbu $x1] 0 [to_dbu $x2] [to_dbu $die_height]
  lappend m7_bands [list $x1 $x2]
}
puts [format "M7 bands: %d of %.3f um every %.3f um, %d tracks each" \
  $m7_band_count $band_width $band_period $band_tracks]

# Keep the block's own M7 out of the core margins at the west and east die
# edges too, so that the abstract can leave them open to the chiplet
odb::dbObstruction_create [block] $m7 0 0 [to_dbu $core_lx] [to_dbu $die_height]
odb::dbObstruction_create [block] $m7 [to_dbu $core_ux] 0 [to_dbu $die_width] [to_dbu $die_height]
source flow/m7_reserve.tcl
lassign [m7_track_count [m7_openings]] m7_open m7_tracks
puts [format "M7 open to the chiplet: %d of the die's %d tracks (%.2f%%)" \
  $m7_open $m7_tracks [expr {100.0 * $m7_open / $m7_tracks}]]

source flow/pdn.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# Record the outline figures for the floorplan check
odb::dbDoubleProperty_create [block] synth_cell_area $cell_area
odb::dbDoubleProperty_create [block] macro_area $macro_area

run_hook floorplan
save_stage 2_floorplan 1
