# Clock trunks at double width and spacing

# A trunk runs from the clock port through the root buffers to the first net
# that branches, which feeds the first branch buffers.
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -width *2 -spacing *2
set block [ord::get_db_block]

proc clock_is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}
}

foreach clock {clk s_axi_aclk jtag_tck} {
  set net [[$block findBTerm $clock] getNet]
  set trunk {}
  while 1 {
    lappend trunk $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![clock_is_repeater [[lindex $loads 0] getInst]]} {
      break
    }
    set next NULL
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  foreach net $trunk {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  utl::info FLW 988 "clock trunk: $clock on [llength $trunk] nets, [$net getName] branches to [llength $loads] loads"
}
