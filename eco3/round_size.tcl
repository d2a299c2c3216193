# Round size: smaller cells where slack and slew allow

# Give each cell with setup slack and slew room the next smaller size, and
# take back each swap whose pins then miss a margin or the slew limit
proc eco3_downsize {setup_margin hold_margin slew_limit precheck_slack slew_share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  set taken_back 0
  set start [clock seconds]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set smaller [eco3_smaller [$master getName]]
    if {$smaller eq ""} {
      continue
    }
    lassign [eco3_pin_figures $inst] setup hold slew
    set output_slew 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_slew [expr {max($output_slew, [eco3_net_slew [$iterm getNet]])}]
      }
    }
    if {$setup < $precheck_slack || $output_slew > $slew_share * $slew_limit} {
      incr kept
      continue
    }
    $inst swapMaster [$db findMaster $smaller]
    lassign [eco3_pin_figures $inst] setup hold slew
    set output_slew 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_slew [expr {max($output_slew, [eco3_net_slew [$iterm getNet]])}]
      }
    }
    if {$setup < $setup_margin || $hold < $hold_margin || $output_slew > $slew_limit} {
      $inst swapMaster $master
      incr taken_back
    } else {
      incr swapped
    }
  }
  puts "eco3: $swapped cells made smaller, $taken_back taken back, $kept without room, [expr {[clock seconds] - $start}] s"
  puts $::report_file "eco3: downsized $swapped taken_back $taken_back without_room $kept"
}

# Give the cells with slack and slew room a smaller size
eco3_downsize $::env(ECO3_SETUP_MARGIN) $::env(ECO3_HOLD_MARGIN) $::env(ECO3_SLEW_LIMIT) \
  $::env(ECO3_SIZE_SLACK) $::env(ECO3_SIZE_SLEW_SHARE)
