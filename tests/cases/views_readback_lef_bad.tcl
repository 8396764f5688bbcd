# Abstract with one pin taken out

set removed_pin {sh_req_addr[0]}
set bad_lef $work_dir/[file rootname [file tail $lef_file]]_case.lef
set in [open $lef_file]
set out [open $bad_lef w]
set skip 0
while {[gets $in line] >= 0} {
  if {[string trim $line] eq "PIN $removed_pin"} {
    set skip 1
  }
  if {!$skip} {
    puts $out $line
  }
  if {$skip && [string trim $line] eq "END $removed_pin"} {
    set skip 0
  }
}
close $in
close $out
set lef_file $bad_lef
puts "readback case: pin $removed_pin taken out of $bad_lef"
