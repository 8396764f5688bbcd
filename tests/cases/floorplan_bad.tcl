# Broken floorplan for the floorplan check

set die_box [[block] getDieArea]
set die_top [to_um [$die_box yMax]]
set die_right [to_um [$die_box xMax]]

# Turn data bank 3 so that its pins face away from its channel
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "bad case: [$inst getName] turned to MY"
  }
}

# Move a lane 0 pin to the east edge and a lane 0 return pin into lane 20
place_pin -pin_name {sh_req_addr[0]} -layer M4 -location [list $die_right 100] -force_to_die_boundary
place_pin -pin_name {sh_ret_mask[0]} -layer M4 -location [list 0 [expr {$die_top * 0.66}]] -force_to_die_boundary
puts "bad case: sh_req_addr\[0\] moved east, sh_ret_mask\[0\] moved north"

# Open one M7 band
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    puts "bad case: one M7 band removed"
    break
  }
}

# Put dirty mask 5 above dirty mask 1, so that one north-south line crosses both
set masks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    regexp {g_mask\\?\[(\d+)} [$inst getName] -> index
    dict set masks $index $inst
  }
}
set south [dict get $masks 1]
set north [dict get $masks 5]
$north setPlacementStatus PLACED
$north setLocation [lindex [$south getLocation] 0] [lindex [$north getLocation] 1]
$north setPlacementStatus FIRM
puts "bad case: [$north getName] moved above [$south getName]"
