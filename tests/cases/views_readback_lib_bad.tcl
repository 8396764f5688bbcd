# Timing model with one pin taken out

set removed_pin sh_req_valid
set bad_lib $work_dir/[file rootname [file tail $lib_file]]_case.lib
set in [open $lib_file]
set out [open $bad_lib w]
set depth 0
while {[gets $in line] >= 0} {
  if {$depth == 0 && [string trim $line] eq "pin(\"$removed_pin\") \{"} {
    set depth 1
    continue
  }
  if {$depth > 0} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    continue
  }
  puts $out $line
}
close $in
close $out
set lib_file $bad_lib
puts "readback case: pin $removed_pin taken out of $bad_lib"
