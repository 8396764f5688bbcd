# One stage at one corner

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# Read one corner alone, as sign-off does. The scripts also read the typical
# corner, which the flow does not repair at.
set script_corners [dict merge $corners {typical TT}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs [dict get $script_corners $corner]] {
  read_liberty $lib
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time on the stage's extracted wires, then apply a broken layout where a test
# case asks for one. A stage without extracted wires fails the check.
proc read_extracted_stage {check} {
  global results_dir stage
  set spef $results_dir/$stage.spef
  if {![file exists $spef]} {
    puts "$check: no extracted wires in $spef"
    exit 1
  }
  read_spef $spef
  if {[info exists ::env(CHECK_EDIT)]} {
    puts "$check: applying $::env(CHECK_EDIT)"
    uplevel #0 [list source $::env(CHECK_EDIT)]
  }
}

# Print a check's line, write it to the report and fail the run on a miss. A
# broken-layout case writes a report of its own, beside the real one.
proc finish_check {ok line report_file} {
  if {[info exists ::env(CHECK_EDIT)]} {
    set report_file [file rootname $report_file]_case.rpt
  }
  puts $line
  set out [open $report_file w]
  puts $out $line
  close $out
  if {!$ok} {
    exit 1
  }
}
