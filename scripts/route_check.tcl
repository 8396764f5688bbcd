# Routed layout check

source flow/common.tcl

set stage $::env(CHECK_STAGE)
load_stage $stage
if {[info exists ::env(CHECK_EDIT)]} {
  puts "route check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures 0

proc result {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Count signal nets with two or more pins and no wire
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result [expr {[llength $unrouted] == 0}] unrouted_nets \
  "[llength $unrouted] signal nets without wires [lrange $unrouted 0 4]"

# Count supply pins that no supply net reaches
set loose {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $loose] == 0}] supply_pins \
  "[llength $loose] supply pins unconnected [lrange $loose 0 4]"

# Read what the router's last pass left
set violations_file $results_dir/reports/5_route_violations.txt
if {![file exists $violations_file]} {
  result 0 router_violations "the route stage wrote no $violations_file"
} else {
  set file [open $violations_file]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^router violations (\d+)$} $line -> violations]} {
    result 0 router_violations "unreadable line in $violations_file: $line"
  } else {
    result [expr {$violations == 0}] router_violations "$violations left by the router's last pass"
  }
}

# Time every corner on the stage's extracted wires
set spef $results_dir/$stage.spef
if {![file exists $spef]} {
  result 0 slack "no extracted wires in $spef"
} else {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  read_constraints
  foreach corner [dict keys $corners] {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    result [expr {$setup >= 0 && $hold >= 0}] slack_$corner \
      [format "setup WNS %+.1f ps, hold WNS %+.1f ps, extracted wires" $setup $hold]
  }
}

if {$failures > 0} {
  puts "route check: $failures items fail"
  exit 1
}
puts "route check: every item passes"
