# Round clock: smaller leaf drivers of the clock tree

# Largest slew at the clock pins of a leaf's registers
proc eco3_sink_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  return $slew
}

# Worst setup and hold slack over the registers of a leaf
proc eco3_sink_slack {net} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [eco3_pin_figures [$iterm getInst]] sink_setup sink_hold
      set setup [expr {min($setup, $sink_setup)}]
      set hold [expr {min($hold, $sink_hold)}]
    }
  }
  return [list $setup $hold]
}

# Give each leaf driver the next smaller size where its registers keep the
# setup and hold margins and their clock pins keep sharp edges, and take
# back each swap that does not. The tree is held dont_touch for the
# round, so each leaf is freed for its swap alone. A leaf drives eight registers at most
# within a few tens of microns, which a drive of 2 carries.
proc eco3_downsize_leaves {setup_margin hold_margin clock_slew} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set taken_back 0
  set kept 0
  set worst_slew 0.0
  set start [clock seconds]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set smaller [eco3_smaller [$master getName]]
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
    if {$smaller eq "" || $output eq "NULL"} {
      incr kept
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $smaller]
    set slew [eco3_sink_slew $output]
    lassign [eco3_sink_slack $output] setup hold
    if {$slew > $clock_slew || $setup < $setup_margin || $hold < $hold_margin} {
      $inst swapMaster $master
      incr taken_back
    } else {
      set worst_slew [expr {max($worst_slew, $slew)}]
      incr swapped
    }
    $inst setDoNotTouch 1
  }
  puts "eco3: $swapped leaf drivers made smaller, $taken_back taken back, $kept kept, worst register clock slew [format %.3f $worst_slew] ns, [expr {[clock seconds] - $start}] s"
  puts $::report_file "eco3: leaves_downsized $swapped taken_back $taken_back kept $kept worst_clock_slew_ns [format %.3f $worst_slew]"
}

# Give the leaf drivers a smaller size
eco3_downsize_leaves $::env(ECO3_SETUP_MARGIN) $::env(ECO3_HOLD_MARGIN) $::env(ECO3_CLOCK_SLEW)
