# Procedures of the metal-only change on the spare cells

# The cell that drives a net, followed back through buffers and delay cells
# that a repair put in front of a pin
proc eco4_logic_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco4: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Whether a net reaches another through buffers and delay cells alone
proc eco4_buffered_from {net source} {
  while {$net ne $source} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# The loads of a net and of the buffers and delay cells behind it
proc eco4_logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set loads [concat $loads [eco4_logic_loads [[[$iterm getInst] findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco4_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco4: no cell $name"
  }
  return $inst
}

proc eco4_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco4: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco4_expect {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco4: [$inst getName] is $master, expected $pattern"
  }
}

# Remember a net whose pins change, so that its wires are taken off
proc eco4_touch {net} {
  dict set ::eco4_touched [$net getName] $net
}

# Connect a pin to a net, taking it off its old net first
proc eco4_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco4: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco4_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco4_touch $net
  puts "eco4: [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
  puts $::report_file "eco4: connect [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]"
}

proc eco4_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco4: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Centre of a cell, in database units
proc eco4_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the cells that few complete groups reach, by group
proc eco4_read_cover {path} {
  set ::eco4_cover [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set groups [lrange $line 1 end]
    foreach group $groups {
      dict lappend ::eco4_cover $group $groups
    }
  }
  close $file
}

# Logic cells that would be left with no complete group in reach, were a
# group taken besides those already taken
proc eco4_group_loss {group} {
  if {![dict exists $::eco4_cover $group]} {
    return 0
  }
  set taken [concat $::eco4_used_groups [list $group]]
  set lost 0
  foreach groups [dict get $::eco4_cover $group] {
    set left 0
    foreach other $groups {
      if {[lsearch -exact $taken $other] < 0} {
        set left 1
        break
      }
    }
    if {!$left} {
      incr lost
    }
  }
  return $lost
}

# Take, of the groups within reach of a cell that still have every role
# asked for, the one whose loss leaves the fewest logic cells without a
# complete group in reach, and of those the nearest. A group is taken whole
# by one change, so that the used groups are few.
proc eco4_group {anchor roles} {
  lassign [eco4_centre $anchor] ax ay
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set candidates {}
  dict for {group cells} $groups {
    if {[lsearch -exact $::eco4_used_groups $group] >= 0} {
      continue
    }
    set complete 1
    foreach role $roles {
      if {[[ord::get_db_block] findInst ${group}_$role] eq "NULL"} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set sx 0
    set sy 0
    foreach cell $cells {
      lassign [eco4_centre $cell] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $cells]
    lappend candidates [list $group [expr {double(abs($sx / $n - $ax) + abs($sy / $n - $ay)) / $scale}]]
  }
  set candidates [lsort -real -index 1 $candidates]
  if {![llength $candidates]} {
    error "eco4: no free spare group with $roles"
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate group distance
    if {$best ne "" && $distance > $::env(ECO4_GROUP_REACH)} {
      break
    }
    set lost [eco4_group_loss $group]
    if {$best eq "" || $lost < $best_lost} {
      set best $group
      set best_distance $distance
      set best_lost $lost
    }
  }
  lappend ::eco4_used_groups $best
  puts "eco4: group $best, [format %.1f $best_distance] um from [$anchor getName], $best_lost logic cells left out of reach of a complete group"
  puts $::report_file "eco4: group $best [$anchor getName] [format %.1f $best_distance] $best_lost"
  return $best
}

# Take a spare into the logic: it is no longer dont_touch, and its inputs
# leave their tie nets, which stay dont_touch for the other spares
proc eco4_take {group role} {
  set inst [eco4_inst ${group}_$role]
  lappend ::eco4_taken [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      eco4_touch $net
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  return $inst
}

# Take the wires off every net whose pins changed
proc eco4_unroute_touched {} {
  set count 0
  dict for {name net} $::eco4_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco4: [dict size $::eco4_touched] nets changed, $count of them unrouted"
  puts $::report_file "eco4: nets_changed [dict size $::eco4_touched]"
}

# Route again while the router's report holds violations, up to a number
# of calls. A violation can stand between two nets that the change did not
# touch, where the router keeps their old wires: take the wires off every
# net in a violation and route those nets again, globally first.
proc eco4_route_clean {calls} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set call 1} {$call <= $calls} {incr call} {
    detailed_route {*}[eco_route_args]
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type:} $text]
    puts "eco4: route call $call leaves $violations violations"
    if {$violations == 0} {
      return
    }
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco4: net [$net getName] of a violation unrouted"
      }
    }
    global_route -end_incremental
  }
  error "eco4: $violations router violations left after $calls calls"
}
