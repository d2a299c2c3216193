# Clock tree preparation

# Time the tree and its repair with the corners' wire values
source $::env(FLOW_DIR)/corner_rc.tcl

# Clock the SRAMs CLOCK_MACRO_LEAD ahead of the registers. The SRAM read
# (about 5.4 ns from clock to output) is the longest path out of a register,
# and the data and mask hold of the two-port SRAM is over 1 ns at the slow
# corner, so an early SRAM clock serves both, while the address and enables
# have several nanoseconds to spare. The tree builder turns a latency set on
# a clock pin into skew and then removes the setting.
set lead $::env(CLOCK_MACRO_LEAD)
set block [ord::get_db_block]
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

# Delay the AXI clock at its root. The chip delivers s_axi_aclk with its
# rising edges on alternate clk edges, and AXI and core registers exchange
# data directly, but the AXI tree is a fraction of the core tree's depth.
# The chain is kept through the tree and trimmed after it.
set port_net [get_nets -of_objects [get_ports s_axi_aclk]]
for {set count 0} {$count < $::env(CLOCK_MATCH_BUFFERS)} {incr count} {
  set buffer [insert_buffer -net $port_net -buffer_cell $::env(CLOCK_MATCH_CELL) \
    -buffer_name s_axi_aclk_delay -net_name s_axi_aclk_delay]
  set_dont_touch $buffer
}
detailed_placement
utl::info FLW 983 "clock prepare: $count $::env(CLOCK_MATCH_CELL) at the s_axi_aclk root"
