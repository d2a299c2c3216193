# Round hold: hold buffers that the release margins do not need

# Take out each hold buffer whose loads keep the hold and setup margins and
# the slew limit without it, and put back any that does not. The loads that
# join the input net have no wire in its parasitics until it is routed
# again, which reads their hold short by that wire's delay. Buffers at
# macro pins stay, since the SRAMs' own slew limit is 0.6 ns.
proc eco3_remove_hold_buffers {pattern hold_margin setup_margin slew_limit} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  set kept 0
  set restored 0
  set start [clock seconds]
  foreach name $names {
    set inst [$block findInst $name]
    set before [get_property [get_pins $name/X] slack_min]
    if {$before eq "" || $before eq "INF" || $before < $hold_margin} {
      incr kept
      continue
    }
    set macro 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} {
      incr kept
      continue
    }
    set record [eco3_remove_buffer $inst]
    if {$record eq ""} {
      incr kept
      continue
    }
    set input [$block findNet [lindex $record 5]]
    lassign [eco3_load_slack [lindex $record 7]] hold setup
    if {$hold < $hold_margin || $setup < $setup_margin || [eco3_net_slew $input] > $slew_limit} {
      set inst [eco3_restore_buffer $record]
      lappend ::eco3_unrouted [[[$inst findITerm X] getNet] getName]
      incr restored
    } else {
      incr removed
    }
    lappend ::eco3_unrouted [lindex $record 5]
  }
  puts "eco3: $removed of [llength $names] hold buffers ($pattern) taken out, $kept kept, $restored put back, [expr {[clock seconds] - $start}] s"
  puts $::report_file "eco3: hold_buffers $pattern [llength $names] removed $removed kept $kept restored $restored"
}

# Take out the hold buffers of the flow and of release 1.1
foreach pattern {{hold[0-9]*} {eco_hold_*}} {
  eco3_remove_hold_buffers $pattern $::env(ECO3_HOLD_MARGIN) $::env(ECO3_SETUP_MARGIN) $::env(ECO3_SLEW_LIMIT)
}
