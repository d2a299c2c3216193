# Routed database, DEF or netlist, read back

if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
  set view db
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(LAYOUT_VERILOG)]} {
    read_verilog $::env(LAYOUT_VERILOG)
    link_design $::env(DESIGN)
    set view verilog
  } else {
    read_def $::env(LAYOUT_DEF)
    set view def
  }
}

# Count what was read
set block [ord::get_db_block]
set counts [format "%s %s, %d instances, %d nets" $view [$block getName] \
  [llength [$block getInsts]] [llength [$block getNets]]]
if {$view eq "verilog"} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    append counts ", $name on $pins pins"
  }
  puts "layout: $counts, [llength [$block getBTerms]] ports"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set wires 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wires
    }
  }
  puts [format "layout: %s (%d routed), %d ports, die %.2f x %.2f um" $counts $wires \
    [llength [$block getBTerms]] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}
