# Spare cells beside the tag compare logic

set tag {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set tag $inst
  }
}
set tag_box [$tag getBBox]
set spare_x [expr {[$tag_box xMin] - [to_dbu $spare_offset]}]
set spare_y [expr {([$tag_box yMin] + [$tag_box yMax]) / 2}]

# Tie every spare input low from one tie cell. The cell and its net take
# different names, because a Verilog netlist can't hold both under one name.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create [block] $tie_master spare_tie_cell]
set tie_net [odb::dbNet_create [block] spare_tie_low]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net
$tie setLocation $spare_x $spare_y
$tie setPlacementStatus PLACED

# Spare flops hang on the tag macro clock, so they already sit on a tree leaf
set clock_net [[$tag findITerm clk] getNet]

set count 0
set gates {}
foreach {master_name number} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $number} {incr index} {
    set inst [odb::dbInst_create [block] $master spare_[incr count]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    set offset [to_dbu [expr {($count % 6) * 1.5}]]
    set row [to_dbu [expr {($count / 6) * 0.54}]]
    $inst setLocation [expr {$spare_x - $offset}] [expr {$spare_y + $row}]
    $inst setPlacementStatus PLACED
    if {![string match SDF* $master_name]} {
      lappend gates [$inst getName]
    }
  }
}
global_connect
set_dont_touch [get_cells $gates]
puts "spares: $count cells west of [$tag getName], [llength $gates] of them dont_touch"
