# Scan chain stitching

# Each chain takes a horizontal stripe of the core with an equal share of
# the flops. It runs east along the lower half of its stripe and back west
# along the upper half. Flops in a column along the west edge are shared out
# by height to begin and end the chains, next to the scan ports. The flops
# of the smaller clocks go in as one run for each clock, behind the first
# flops of the chain whose stripe holds them.
set chain_count 16
set west_width 150.0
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

# Collect the scan flops by clock port and edge
set ports [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [split [clock_domain [$inst findITerm CLK]] :] port inverted
  dict lappend ports $port $inst
  set domain_of([$inst getName]) $port
  set falling_of([$inst getName]) $inverted
}

# The port with the most flops fills the stripes. The others, and any of its
# flops on the falling edge, become runs.
set main_port ""
set main_size 0
dict for {port members} $ports {
  utl::info FLW 941 "scan: clock $port, [llength $members] flops"
  if {[llength $members] > $main_size} {
    set main_port $port
    set main_size [llength $members]
  }
}
set lane_flops {}
set runs [dict create]
dict for {port members} $ports {
  foreach inst $members {
    if {$port eq $main_port && !$falling_of([$inst getName])} {
      lappend lane_flops $inst
    } else {
      dict lappend runs $port $inst
    }
  }
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc mean_y {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [location $inst] 1]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# Sort by y, and a lane by x in columns as wide as the lane is high, up
# and down in turn
proc by_y {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[location $inst] $inst]
  }
  return [lmap item [lsort -real -index 1 $keyed] {lindex $item 2}]
}

proc lane_order {insts eastward} {
  if {$insts eq {}} {
    return {}
  }
  set ys [lmap inst $insts {lindex [location $inst] 1}]
  set width [expr {max(10.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {int(floor($x / $width))}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
}

# Set aside the lane flops of the west column
set west_edge [expr {double([[$block getCoreArea] xMin]) / $dbu + $west_width}]
set west_flops {}
set east_flops {}
foreach inst $lane_flops {
  if {[lindex [location $inst] 0] < $west_edge} {
    lappend west_flops $inst
  } else {
    lappend east_flops $inst
  }
}
set west_by_y [by_y $west_flops]
set lane_flops $east_flops

# Chain lengths, equal within one flop
set flop_count [expr {[llength $west_flops] + [llength $lane_flops] + [llength [concat {*}[dict values $runs]]]}]
if {$flop_count < $chain_count} {
  utl::error FLW 942 "scan: $flop_count flops for $chain_count chains"
}
set west_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set run_flops($chain) 0
  set chain_runs($chain) {}
  set west_count [expr {[llength $west_flops] / $chain_count + ($chain < [llength $west_flops] % $chain_count)}]
  set west_share($chain) [lrange $west_by_y $west_start [expr {$west_start + $west_count - 1}]]
  incr west_start $west_count
}

# Cut the lane flops into stripes by y, taking each chain's runs and west
# flops off its share
set lane_by_y [by_y $lane_flops]
proc cut_stripes {lane_by_y chain_count} {
  upvar length length run_flops run_flops west_share west_share
  set stripes {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set count [expr {$length($chain) - $run_flops($chain) - [llength $west_share($chain)]}]
    if {$count < 2} {
      utl::error FLW 946 "scan: chain $chain has room for $count flops of its stripe"
    }
    lappend stripes [lrange $lane_by_y $start [expr {$start + $count - 1}]]
    incr start $count
  }
  return $stripes
}
set stripes [cut_stripes $lane_by_y $chain_count]

# Give each run to the stripe nearest its mean y
dict for {key members} $runs {
  set y [mean_y $members]
  set best 0
  set best_distance 1e30
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set low [lindex [location [lindex $stripe 0]] 1]
    set high [lindex [location [lindex $stripe end]] 1]
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  lappend chain_runs($best) $key
  incr run_flops($best) [llength $members]
  utl::info FLW 947 "scan: clock $key, [llength $members] flops, on chain $best"
}
set stripes [cut_stripes $lane_by_y $chain_count]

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

# A latch on the previous flop's clock, open while that clock is low, joins
# a rising-edge flop to one on another clock or on the falling edge. It
# holds the old bit through the high phase, so that a falling-edge flop
# takes it on the falling edge, as the next rising edge would. Without it
# the falling-edge flop would take the bit of the same cycle and drop one.
# A flop on the falling edge passes its bit to any rising-edge flop half a
# period later and needs no latch.
proc needs_lockup {previous inst} {
  upvar domain_of domain_of falling_of falling_of
  set from [$previous getName]
  set to [$inst getName]
  if {$falling_of($from)} {
    if {$falling_of($to) && $domain_of($from) ne $domain_of($to)} {
      utl::error FLW 948 "scan: $from and $to are on the falling edges of two clocks"
    }
    return 0
  }
  return [expr {$falling_of($to) || $domain_of($from) ne $domain_of($to)}]
}

proc hop {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
  }
  return {0.0 0.0}
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %7s %8s %9s %9s %9s  %-40s %s" chain flops lockups \
  "first x" "last x" "wire um" first last]
set lockups 0
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Run east on the lower half of the stripe and back on the upper half
  set stripe [lindex $stripes $chain]
  set half [expr {[llength $stripe] / 2}]
  set outward [lane_order [lrange $stripe 0 [expr {$half - 1}]] 1]
  set back [lane_order [lrange $stripe $half end] 0]
  if {$outward eq {}} {
    set outward [list [lindex $back 0]]
    set back [lrange $back 1 end]
  }

  # Begin with the lower half of the chain's west flops, upward from the
  # ports, or else with the lane's first flop
  set west_half [expr {[llength $west_share($chain)] / 2}]
  set head [lrange $west_share($chain) 0 [expr {$west_half - 1}]]
  set tail [lreverse [lrange $west_share($chain) $west_half end]]
  if {$head eq {}} {
    set head [list [lindex $outward 0]]
    set outward [lrange $outward 1 end]
  }

  # Put the runs behind them, falling edges first, from the end nearer to
  # the last flop so far
  set members $head
  foreach key $chain_runs($chain) {
    set run [dict get $runs $key]
    set falling_flops {}
    set rising_flops {}
    foreach inst $run {
      if {$falling_of([$inst getName])} {
        lappend falling_flops $inst
      } else {
        lappend rising_flops $inst
      }
    }
    set falling_flops [by_y $falling_flops]
    set rising_flops [by_y $rising_flops]
    set here [location [lindex $members end]]
    if {$rising_flops ne {} && [hop $here [location [lindex $rising_flops end]]] <
        [hop $here [location [lindex $rising_flops 0]]]} {
      set rising_flops [lreverse $rising_flops]
    }
    lappend members {*}$falling_flops {*}$rising_flops
  }
  lappend members {*}$outward {*}$back {*}$tail

  # Swap a first stage at the end with the nearest flop of the lane
  set last [lindex $members end]
  if {[is_first_stage $last $synchronizer_names]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 1} {incr index -1} {
      set other [lindex $members $index]
      if {$domain_of([$other getName]) eq $main_port && !$falling_of([$other getName])
          && ![is_first_stage $other $synchronizer_names]} {
        set members [lreplace $members $index $index $last]
        set members [lreplace $members end end $other]
        break
      }
    }
    if {$index < 1} {
      utl::error FLW 944 "scan: chain $chain can only end on a synchronizer's first stage"
    }
  }

  # Move a first stage away from a lockup latch. In function mode the latch
  # is transparent, so a first stage before it would feed a second flop.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set here [lindex $members $index]
    if {![needs_lockup $here [lindex $members [expr {$index + 1}]]]
        || ![is_first_stage $here $synchronizer_names]} {
      continue
    }
    set found 0
    for {set other_index [expr {$index - 1}]} {$other_index >= 1} {incr other_index -1} {
      set other [lindex $members $other_index]
      if {$domain_of([$other getName]) ne $domain_of([$here getName])
          || $falling_of([$other getName]) != $falling_of([$here getName])} {
        break
      }
      if {![is_first_stage $other $synchronizer_names]} {
        set members [lreplace $members $other_index $other_index $here]
        set members [lreplace $members $index $index $other]
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 943 "scan: [$here getName] can only stand before a lockup latch"
    }
  }

  # The ports are timed on the rising edge
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {$falling_of([$end getName])} {
      utl::error FLW 949 "scan: chain $chain starts or ends on [$end getName], on a falling edge"
    }
  }

  # Stitch, with lockup latches where needed
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous ""
  set chain_lockups 0
  set wire [hop [port_location "scan_in\[$chain\]"] [location [lindex $members 0]]]
  foreach inst $members {
    if {$previous ne "" && [needs_lockup $previous $inst]} {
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
    if {$previous ne ""} {
      set wire [expr {$wire + [hop [location $previous] [location $inst]]}]
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }
  set wire [expr {$wire + [hop [location $previous] [port_location "scan_out\[$chain\]"]]}]

  # Drive the chain's output port from its last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous_net
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }

  incr lockups $chain_lockups
  set total_wire [expr {$total_wire + $wire}]
  puts $report [format "%-6d %7d %8d %9.1f %9.1f %9.0f  %-40s %s" $chain [llength $members] \
    $chain_lockups [lindex [location [lindex $members 0]] 0] [lindex [location $previous] 0] \
    $wire [[lindex $members 0] getName] [$previous getName]]
}
close $report
utl::info FLW 945 [format "scan: %d flops on %d chains, %d lockup latches, %.0f um between flops" \
  $flop_count $chain_count $lockups $total_wire]

# Connect the supplies of the new lockup latches and their tie cells
global_connect
