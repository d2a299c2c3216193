# Scan chain stitching

# Chains take the flops in a serpentine over columns of the core, one clock
# domain after the other, cut into equal lengths. A lockup latch joins two
# flops on different clocks.
set chain_count 16
set column_width 60.0
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi
# Synchronizer first stages, by name; a flop whose data comes from a port,
# a tie cell or another clock's flop counts as one too
set synchronizer_names {*.first_stage*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the flops places first where global placement was skipped
set placed 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# port; the domain is the port and the count of inversions
proc clock_domain {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    if {[catch {$driver getInst}]} {
      return "[$driver getName]:$inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$net getName]:$inverted"
    }
  }
  return "none"
}

# Collect the scan flops by clock port. Within a port, flops on the falling
# edge go first, so that no latch is needed between the two edges.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [split [clock_domain [$inst findITerm CLK]] :] port inverted
  dict lappend domains $port [list $inverted $inst]
  set domain_of([$inst getName]) $port
}

proc serpentine_key {inst column_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($column_width * $dbu))}]
  set along [expr {$column % 2 ? -$y : $y}]
  return [list $column $along]
}

# Order: small domains first, so that they sit at the chains' start
set sizes {}
dict for {domain members} $domains {
  lappend sizes [list [llength $members] $domain]
}
set order {}
foreach entry [lsort -integer -index 0 $sizes] {
  lassign $entry size domain
  set keyed {}
  foreach member [dict get $domains $domain] {
    lassign $member inverted inst
    lappend keyed [list [expr {!$inverted}] {*}[serpentine_key $inst $column_width] $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 3]
  }
  utl::info FLW 941 "scan: clock $domain, $size flops"
}
set flop_count [llength $order]
if {$flop_count < $chain_count} {
  utl::error FLW 942 "scan: $flop_count flops for $chain_count chains"
}

# A synchronizer's first stage must not end a chain
proc is_first_stage {inst names} {
  foreach pattern $names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  if {[catch {$driver getInst} source]} {
    return 1
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[$source findITerm SCD] ne "NULL"} {
    set source_port [lindex [split [clock_domain [$source findITerm CLK]] :] 0]
    set port [lindex [split [clock_domain [$inst findITerm CLK]] :] 0]
    return [expr {$source_port ne $port}]
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 943 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tie cell or buffer whose output nothing reads any more
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      return
    }
    set next "NULL"
    if {[$driver findITerm A] ne "NULL"} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Cut the order into chains of equal length, within one flop
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %-40s %s" chain flops lockups first last]
set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Swap a first stage at the end with the nearest flop of its domain
  set last [lindex $members end]
  if {[is_first_stage $last $synchronizer_names]} {
    for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
      set other [lindex $members $index]
      if {$domain_of([$other getName]) eq $domain_of([$last getName])
          && ![is_first_stage $other $synchronizer_names]} {
        set members [lreplace $members $index $index $last]
        set members [lreplace $members end end $other]
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 944 "scan: chain $chain can only end on a synchronizer's first stage"
    }
  }

  # Stitch, with a lockup latch where the clock changes
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous ne "" && $domain_of([$previous getName]) ne $domain_of([$inst getName])} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }

  # Drive the chain's output port from its last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous_net
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }

  incr lockups $chain_lockups
  puts $report [format "%-6d %7d %8d  %-40s %s" $chain $length $chain_lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
utl::info FLW 945 "scan: $flop_count flops on $chain_count chains, $lockups lockup latches"

# Connect the supplies of the new lockup latches and their tie cells
global_connect
