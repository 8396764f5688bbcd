# Abstract with M7 closed over the west and east core margins, as it was
# written before they were opened: only the eight bands stay open

set bad_lef $work_dir/[file rootname [file tail $lef_file]]_m7_case.lef
set in [open $lef_file]
set text [read $in]
close $in
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> die_width die_height
set margin_rects [format "    LAYER M7 ;\n      RECT 0 0 %.3f %s ;\n      RECT %.3f 0 %s %s ;\n" \
  $core_margin $die_height [expr {$die_width - $core_margin}] $die_width $die_height]
if {![regsub {\n(\s*)OBS\s*\n} $text "\n\\1OBS\n$margin_rects" text]} {
  error "views case: no OBS section in $lef_file"
}
set out [open $bad_lef w]
puts -nonewline $out $text
close $out
set lef_file $bad_lef
puts "readback case: M7 closed over both core margins in $bad_lef"
