# Routed layout with one wire taken away

foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "route check case: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
