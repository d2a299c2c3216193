# Clock tree preparation

# Time the tree and its repair with the corners' wire values
source $::env(FLOW_DIR)/corner_rc.tcl

# Drop the placement regions, whose members have their places by now. The
# router adds repair buffers to the group of the cell they were made from,
# and every later detailed placement would pull them into its region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock the SRAMs CLOCK_MACRO_LEAD ahead of the registers. The SRAM read
# (about 5.4 ns from clock to output) is the longest path out of a register,
# and the data and mask hold of the two-port SRAM is over 1 ns at the slow
# corner, so an early SRAM clock serves both, while the address and enables
# have several nanoseconds to spare. The tree builder turns a latency set on
# a clock pin into skew and then removes the setting.
set lead $::env(CLOCK_MACRO_LEAD)
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [get_property [get_pins $name] is_clock]} {
      lappend macro_pins $name
    }
  }
}
if {$macro_pins eq {}} {
  utl::error FLW 981 "clock prepare: no SRAM clock pin found"
}
set_clock_latency [expr {-$lead}] [get_pins $macro_pins]
utl::info FLW 982 [format "clock prepare: %d SRAM clock pins asked %.2f ns early" [llength $macro_pins] $lead]

# Clock the registers behind small clock gates CLOCK_GATE_LEAD early. Left
# alone, the tree builder hung such a gate at the level of the registers
# and built a tree of its own below it, which clocked the BIST controller's
# 22 registers 0.6 ns after the register mean. Asked for a latency, it
# balances them against the rest of the tree instead, and the lead stays
# small because they begin and end scan chains, at the ports.
set gate_lead $::env(CLOCK_GATE_LEAD)
set gated_pins {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$sink findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$sink getName]/CLK"
    }
  }
  if {$pins ne {} && [llength $pins] <= $::env(CLOCK_GATE_SMALL)} {
    lappend gated_pins {*}$pins
    utl::info FLW 984 [format "clock prepare: %d registers behind %s asked %.2f ns early" \
      [llength $pins] [$inst getName] $gate_lead]
  }
}
if {$gated_pins ne {}} {
  set_clock_latency [expr {-$gate_lead}] [get_pins $gated_pins]
}

# Delay the AXI clock at its root. The chip delivers s_axi_aclk with its
# rising edges on alternate clk edges, and AXI and core registers exchange
# data directly, but the AXI tree is a fraction of the core tree's depth.
# The chain is kept through the tree and trimmed after it.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_net [get_nets -of_objects [get_ports s_axi_aclk]]
set chain {}
for {set count 0} {$count < $::env(CLOCK_MATCH_BUFFERS)} {incr count} {
  set buffer [insert_buffer -net $port_net -buffer_cell $::env(CLOCK_MATCH_CELL) \
    -buffer_name s_axi_aclk_delay -net_name s_axi_aclk_delay]
  set_dont_touch $buffer
  lappend chain [sta::sta_to_db_inst $buffer]
}
utl::info FLW 983 "clock prepare: $count $::env(CLOCK_MATCH_CELL) at the s_axi_aclk root"

# Buffer the west-edge clock ports beside their pins, in the row of the pin.
# The router leaves the wire from a pin at default width, and from these two
# ports it ran 8 to 14 um along the edge before the trunk's wide rule took
# over. The AXI chain moves further in, out of the port buffer's way.
proc clock_port_row {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}
set chain_offset [expr {round($::env(CLOCK_CHAIN_OFFSET) * $dbu)}]
foreach clock $::env(CLOCK_PORT_BUFFERED) {
  set port_net [get_nets -of_objects [get_ports $clock]]
  set buffer [insert_buffer -net $port_net -buffer_cell $::env(CLOCK_PORT_CELL) \
    -buffer_name ${clock}_port -net_name ${clock}_port]
  set_dont_touch $buffer
  set inst [sta::sta_to_db_inst $buffer]
  set box [[$block findBTerm $clock] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [clock_port_row $block $pin_y]
  if {$row eq "NULL"} {
    utl::error FLW 990 "clock prepare: no row at the $clock pin"
  }
  set row_y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [$core xMin] $row_y
  $inst setPlacementStatus PLACED
  if {$clock eq "s_axi_aclk"} {
    foreach delay $chain {
      $delay setLocation [expr {[$core xMin] + $chain_offset}] $row_y
    }
  }
  utl::info FLW 989 "clock prepare: [$inst getName] at the $clock port"
}
detailed_placement
