# Scan flop swap

# Replace each flop by its scan twin of the same drive and threshold. SDFH has
# only QN, like DFFHQN, so the functional logic keeps its polarity. The masters
# differ in pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set remaining {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend remaining "[$inst getName] ($master_name)"
  }
}
if {[llength $remaining] > 0} {
  error "scan: flops without a scan twin: [lrange $remaining 0 9]"
}
global_connect
puts "scan: $swapped flops swapped to scan flops"
