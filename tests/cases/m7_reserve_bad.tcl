# M7 openings as the layout had them before the core margins were opened:
# the eight bands alone, 1,040 tracks of the die's 3,180 at the band width

set core [[block] getCoreArea]
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && ([$box xMin] < [$core xMin] || [$box xMax] > [$core xMax])} {
    puts "bad case: M7 margin [$box xMin]-[$box xMax] closed"
    odb::dbObstruction_destroy $obstruction
  }
}
