# AXI clock matched to the core clock

# Add buffers to the chain at the s_axi_aclk root until the mean arrival at
# its registers lies within CLOCK_MATCH_TOLERANCE of the core clock's, slow
# corner. The chain from before the tree is usually enough.
set tolerance $::env(CLOCK_MATCH_TOLERANCE)

proc clock_register_mean {clock} {
  set total 0.0
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 985 "clock match: no register of $clock is timed"
  }
  expr {$total / $count}
}

estimate_parasitics -placement
set core_mean [clock_register_mean clk]
set axi_mean [clock_register_mean s_axi_aclk]
# Lengthen the chain behind the port buffer, which is kept from repair
# and so must be released while a buffer goes in after it
set port_net [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
    foreach output [$port_buffer getITerms] {
      if {[$output isOutputSignal]} {
        set port_net [$output getNet]
      }
    }
  }
}
set port_net [get_nets [$port_net getName]]
set added 0
while {$axi_mean < $core_mean - $tolerance} {
  if {$added >= 20} {
    utl::error FLW 986 [format "clock match: s_axi_aclk still %.3f ns early after %d more buffers" \
      [expr {$core_mean - $axi_mean}] $added]
  }
  unset_dont_touch [sta::db_inst_to_sta $port_buffer]
  set buffer [insert_buffer -net $port_net -buffer_cell $::env(CLOCK_MATCH_CELL) \
    -buffer_name s_axi_aclk_delay -net_name s_axi_aclk_delay]
  set_dont_touch $buffer
  set_dont_touch [sta::db_inst_to_sta $port_buffer]
  incr added
  estimate_parasitics -placement
  set axi_mean [clock_register_mean s_axi_aclk]
}
if {$axi_mean > $core_mean + $tolerance} {
  utl::warn FLW 987 [format "clock match: s_axi_aclk %.3f ns late; lower CLOCK_MATCH_BUFFERS" \
    [expr {$axi_mean - $core_mean}]]
}
utl::info FLW 988 [format "clock match: %d buffers added, s_axi_aclk mean %.3f ns against %.3f ns for clk" \
  $added $axi_mean $core_mean]
