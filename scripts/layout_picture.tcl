# Layout picture

source flow/settings.tcl

proc to_microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply and signal nets, rows and fill so that macros, cells, pins,
# the clock wires and the M7 bands stand out
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Rows" "Instances/Physical/*" "Misc/Instances/Names"} {
  if {[catch {gui::set_display_controls $control visible false} message]} {
    puts "picture: $message"
  }
}

set die [[ord::get_db_block] getDieArea]
set area [list [to_microns [$die xMin]] [to_microns [$die yMin]] [to_microns [$die xMax]] [to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
puts "picture: wrote $::env(PICTURE_PNG)"
exit
