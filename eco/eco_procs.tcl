# ECO procedures

# Print and record the round's figures
proc eco_figures {tag} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set cells [llength [[ord::get_db_block] getInsts]]
  set lines [list \
    "eco $tag: slew_violations $slew" \
    "eco $tag: capacitance_violations $cap" \
    "eco $tag: fanout_violations $fanout" \
    "eco $tag: setup_wns_ns [format %.4f $setup]" \
    "eco $tag: setup_tns_ns [format %.4f $tns]" \
    "eco $tag: hold_wns_ns [format %.4f $hold]" \
    "eco $tag: instances $cells" \
    "eco $tag: cell_area_um2 [format %.1f [eco_cell_area]]"]
  foreach line $lines {
    puts $line
    puts $::report_file $line
  }
  report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORT).$tag.limits
  report_checks -path_delay max -group_path_count 20 -format end > $::env(ECO_REPORT).$tag.setup
  report_checks -path_delay min -group_path_count 20 -format end > $::env(ECO_REPORT).$tag.hold
}

# Extract the wires at the slow and fast corners' capacitance, as sign-off
# does, and time each corner on its own
proc eco_extract {tag} {
  set prefix [file rootname $::env(ECO_END_DB)].$tag
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_[string toupper $corner])
    write_spef $prefix.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# Area of the standard cells, fill and decoupling cells aside
proc eco_cell_area {} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  }
  return $area
}

# Mark the clock nets and the cells that drive them dont_touch, and lock
# those cells in place, since the repair's legalization moves cells of
# every kind to make room
proc eco_hold_clock_tree {} {
  set nets 0
  set ::eco_clock_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend ::eco_clock_cells $inst
        }
      }
    }
  }
  puts "eco: clock tree held, $nets nets and [llength $::eco_clock_cells] driving cells locked"
}

# Give the clock tree's cells back their placement status
proc eco_release_clock_tree {} {
  foreach inst $::eco_clock_cells {
    $inst setPlacementStatus PLACED
  }
}

# Record each cell's master before the edits
proc eco_mark_cells {} {
  set ::eco_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Cells added or resized since eco_mark_cells
proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] ||
        [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Insert a delay cell in front of each SRAM input and scan data input whose
# hold slack is under the margin and whose setup slack can pay for it. A
# cell at the pin delays that pin alone, so the driver's other loads keep
# their setup slack.
proc eco_pin_hold {margin cell tag} {
  set inserted 0
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {!$macro && [[$iterm getMTerm] getName] ne "SCD"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold eq "" || $hold eq "INF" || $hold >= $margin || $setup < 1.5} {
        continue
      }
      set location [$iterm getAvgXY]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_${tag} -net_name eco_${tag} \
        -location [list [expr {[lindex $location 1] / double($scale)}] [expr {[lindex $location 2] / double($scale)}]]
      incr inserted
    }
  }
  puts "eco: $inserted delay cells at SRAM and scan data pins ($tag)"
  puts $::report_file "eco: ${tag}_hold_cells $inserted"
}

# Remove the buffers and inverters that repair hung on a net, and join
# their loads to the net again. Cells of synthesis (named _N_) stay as
# loads. Every load must see an even number of the removed inverters.
proc eco_unbuffer_net {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set root [$block findNet $name]
    if {$root eq "NULL"} {
      error "eco: net $name not found"
    }
    set tree {}
    set sinks {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net parity
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inverter [string match sg13g2_inv_* $master]
        if {!$inverter && ![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]
            || [string match {_*_} [$inst getName]]} {
          lappend sinks [list $iterm $parity]
          continue
        }
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ $inverter}]]
          }
        }
      }
    }
    # Give the loads that see the net inverted one inverter of their own
    set inverted {}
    foreach sink $sinks {
      if {[lindex $sink 1]} {
        lappend inverted [lindex $sink 0]
      }
    }
    set nets {}
    foreach inst $tree {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    set root_inverted $root
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_INVERTER_CELL)] eco_${name}_inv]
      set root_inverted [odb::dbNet_create $block eco_${name}_n]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $root_inverted
      set driver [$root getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
    }
    foreach sink $sinks {
      lassign $sink iterm parity
      set target [expr {$parity ? $root_inverted : $root}]
      if {[$iterm getNet] ne $target} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    foreach inst $tree {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    if {[$root getWire] ne "NULL"} {
      odb::dbWire_destroy [$root getWire]
    }
    puts "eco: $name loses [llength $tree] buffers and inverters and drives [llength $sinks] loads, [llength $inverted] of them through one inverter"
    puts $::report_file "eco: unbuffered $name [llength $tree] cells [llength $sinks] loads [llength $inverted] inverted"
  }
}

# Legalize the new and resized cells, with every other cell locked
proc eco_place_changed {} {
  set changed [eco_changed_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells placed"
}

# Take the wires off every net of a new or resized cell
proc eco_unroute_changed {} {
  set nets [dict create]
  foreach inst [eco_changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: $count nets unrouted for routing again"
}

# Route again while the router's report holds violations, up to a number
# of calls, since a call that falls short goes on from its wires
proc eco_route_clean {calls} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set call 1} {$call <= $calls} {incr call} {
    detailed_route {*}[eco_route_args]
    set file [open $report]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "eco: route call $call leaves $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "eco: $violations router violations left after $calls calls"
}

# Options of the detailed router, as in the flow
proc eco_route_args {} {
  return [list -or_seed $::env(OR_SEED) -droute_end_iter 64 \
            -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
}
