# Synthesis of mahimahi_lsu

lassign $argv out_dir data_banks threads
if {$out_dir eq ""} { set out_dir build/lsu }
if {$data_banks eq ""} { set data_banks 16 }
if {$threads eq ""} { set threads 8 }
set report_dir $out_dir/synth
file mkdir $report_dir
set_thread_count $threads

# Read the slow corner, LVT first, as the first library sets the units
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} { set flow_home $::env(FLOW_HOME) }
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last, because their files are in ns and pF
set macros {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Keep out cells the layout flow cannot use.
# DFFHQx4 has no scan twin, the xp cells have poor pin access, scan flops and
# latches come in at layout, and flops stay LVT like the clock tree.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  SDF* DHL* DLL*
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Pair registers with the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL named in the design description, design.json unless the
# environment names another
set design_file design.json
if {[info exists ::env(DESIGN_JSON)]} { set design_file $::env(DESIGN_JSON) }
set handle [open $design_file]
set design [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
puts "synth: [llength $rtl_files] RTL files, DATA_BANKS=$data_banks"
read_rtl -top mahimahi_lsu -parameter DATA_BANKS=$data_banks {*}$rtl_files

# Keep every unit as a module until mapping, for the counts by unit
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Hold every instantiated clock gate, so that one whose enable turns out
# constant is kept rather than removed
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $clock_gates] clock gates held"
set_dont_touch $clock_gates

synthesize -stages $report_dir/stages

# Write the netlist and the register record
write_netlist -flat $out_dir/1_synth.v
write_register_record -flat $report_dir/registers.tsv

# Report results, cells by unit and the paths behind the estimate
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells_by_unit.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt

# Count the SLVT share, which the specification holds to 32% of the cells
set total 0
set slvt 0
set macro_count 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {$ref in $macros} {
    incr macro_count
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
if {$share > 32.0} {
  flow_warning [format "SLVT is %.1f%% of the cells, over the specification's 32%%" $share]
}

# Read each module's own cells and submodules from the report
set handle [open $report_dir/cells_by_unit.txt]
set module ""
foreach line [split [read $handle] "\n"] {
  if {[string match "=== design hierarchy*" $line]} {
    set module ""
  } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
    dict set own $module 0
    dict set children $module {}
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict set own $module $count
  } elseif {[regexp {^\s+(\d+)\s+-\s{3}(\S+)$} $line -> count child]} {
    dict lappend children $module $child $count
  }
}
close $handle

# Add up a module with everything below it
proc unit_cells {module} {
  global own children
  set sum [dict get $own $module]
  foreach {child count} [dict get $children $module] {
    incr sum [expr {$count * [unit_cells $child]}]
  }
  return $sum
}

# Write the summary, with the top's own glue logic as a unit of its own
set lines [list [format "cells %d, SLVT %d (%.1f%%), macros %d, DATA_BANKS %d" $total $slvt $share $macro_count $data_banks]]
lappend lines [format "%-24s %8d" "(top glue)" [dict get $own mahimahi_lsu]]
foreach {child count} [dict get $children mahimahi_lsu] {
  lappend lines [format "%-24s %8d" $child [expr {$count * [unit_cells $child]}]]
}
set handle [open $report_dir/summary.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "synth: [join $lines "\nsynth: "]"
set handle [open $report_dir/results.txt]
puts -nonewline [read $handle]
close $handle
