# The clock leaf buffer with the most register clock pins replaced by the
# weakest buffer, so that its registers see a slow edge

set leaf_loads [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict incr leaf_loads [[$driver getInst] getName]
  }
}
set leaf ""
set most 0
dict for {name count} $leaf_loads {
  if {$count > $most && [string match BUF* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    set leaf $name
    set most $count
  }
}
replace_cell [get_cells $leaf] [get_lib_cells BUFx2_ASAP7_75t_L]
puts "clock slew case: $leaf, which drives $most register clock pins, now BUFx2_ASAP7_75t_L"
