# Faulty layouts for the self-tests of the checks
#
# Inputs by environment: GOOD_DEF, BAD_DEF, FAULT, PLATFORM_DIR and SRAM_DIR.
# FAULT is one of
#   lockup     the first lockup latch taken out, its chain joined across it
#   sync_end   the last flop of chain 0 swapped with a synchronizer's first stage
#   trunk      two delay cells put into the clk trunk at the port
#   outline    a macro turned R180, a pin moved to another side, a cell put
#              beside a macro and a signal wire drawn on TopMetal1

set fault $::env(FAULT)
set first_stage_pattern {u_sync_bist_request.first_stage*}
set trunk_delay sg13g2_dlygate4sd3_1
set trunk_delay_count 2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pins on a net that lead on along a scan chain, directly or through
# buffers, inverters and delay cells
proc scan_hops {net {depth 0}} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend hops $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
      lappend hops $iterm
    } elseif {$pin eq "A" && $depth < 20 && [regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            [scan_hops [$output getNet] [expr {$depth + 1}]] ne {}} {
          lappend hops $iterm
          break
        }
      }
    }
  }
  return $hops
}

proc reconnect {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

switch $fault {
  lockup {
    # Take out the latch and its tie cell, and hand the latch's loads to its
    # input net
    set latch ""
    foreach inst [$block getInsts] {
      if {[string match sg13g2_dllrq* [[$inst getMaster] getName]] &&
          ($latch eq "" || [string compare [$inst getName] [$latch getName]] < 0)} {
        set latch $inst
      }
    }
    if {$latch eq ""} {
      utl::error FLW 995 "bad def: no lockup latch"
    }
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    set reset [[$latch findITerm RESET_B] getNet]
    set name [$latch getName]
    odb::dbInst_destroy $latch
    reconnect [concat [loads_of $output] [$output getBTerms]] $input
    odb::dbNet_destroy $output
    if {$reset ne "NULL" && [llength [$reset getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$reset getITerms] 0] getInst]
      odb::dbNet_destroy $reset
    }
    puts "bad def: lockup latch $name taken out"
  }
  sync_end {
    # Find the last flop of chain 0 and the first stage
    set net [[$block findBTerm "scan_out\[0\]"] getNet]
    set last ""
    for {set depth 0} {$depth < 20 && $last eq ""} {incr depth} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[$inst findITerm SCD] ne "NULL"} {
            set last $inst
          } else {
            set net [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set first ""
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL" && [string match $first_stage_pattern [string map {\\ {}} [$inst getName]]]} {
        set first $inst
      }
    }
    if {$last eq "" || $first eq ""} {
      utl::error FLW 996 "bad def: no last flop of chain 0 or no first stage"
    }

    # Swap their places on the chains, scan input and scan output
    set last_in [[$last findITerm SCD] getNet]
    set first_in [[$first findITerm SCD] getNet]
    set last_out [[$last findITerm Q] getNet]
    set first_out [[$first findITerm Q] getNet]
    set last_hops [scan_hops $last_out]
    set first_hops [scan_hops $first_out]
    if {$last_in eq $first_out || $first_in eq $last_out} {
      utl::error FLW 997 "bad def: the two flops are neighbours"
    }
    reconnect [list [$last findITerm SCD]] $first_in
    reconnect [list [$first findITerm SCD]] $last_in
    reconnect $last_hops $first_out
    reconnect $first_hops $last_out
    puts "bad def: [$first getName] now ends chain 0, [$last getName] takes its place"
  }
  trunk {
    # Put the delay cells between the clk port and its loads, on the trunk's
    # wide rule, at the first load
    set port_net [[$block findBTerm clk] getNet]
    set loads [loads_of $port_net]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set driven $port_net
    for {set index 0} {$index < $trunk_delay_count} {incr index} {
      set cell [odb::dbInst_create $block [$db findMaster $trunk_delay] "bad_trunk_delay_$index"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach supply {VDD VSS} {
        [$cell findITerm $supply] connect [$block findNet $supply]
      }
      [$cell findITerm A] connect $driven
      set driven [odb::dbNet_create $block "bad_trunk_$index"]
      if {[$port_net getNonDefaultRule] ne "NULL"} {
        $driven setNonDefaultRule [$port_net getNonDefaultRule]
      }
      [$cell findITerm X] connect $driven
    }
    reconnect $loads $driven
    if {[$port_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$port_net getWire]
    }

    # Route the new nets, with the fillers out of the way meanwhile
    remove_fillers
    detailed_placement
    set_routing_layers -signal Metal2-Metal5
    global_route
    detailed_route -no_timing -verbose 0
    filler_placement $fill_cells
    puts "bad def: $trunk_delay_count $trunk_delay cells put into the clk trunk"
  }
  outline {
    # Turn the first macro
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro $inst
        break
      }
    }
    set status [$macro getPlacementStatus]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    $macro setPlacementStatus $status

    # Move the first signal pin on the north edge to the east edge
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      if {[$bterm getSigType] eq "SIGNAL" && [$box yMax] == [$die yMax]} {
        set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [$pin_box getTechLayer]
        set width [$pin_box getDX]
        set height [$pin_box getDY]
        set pin [lindex [$bterm getBPins] 0]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] $y [$die xMax] [expr {$y + $width}]
        $pin setPlacementStatus PLACED
        set moved [$bterm getName]
        break
      }
    }

    # Put a logic cell two microns left of another macro
    set other ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" && $inst ne $macro} {
        set other $inst
        break
      }
    }
    set cell ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        set cell $inst
        break
      }
    }
    set mbox [$other getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $cell setLocation [expr {[$mbox xMin] - 2 * $dbu - [[$cell getMaster] getWidth]}] [$mbox yMin]

    # Draw a wire on TopMetal1 for a new net
    set net [odb::dbNet_create $block bad_top_wire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$db getTech] findLayer TopMetal1] ROUTED
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 20 * $dbu}] $y
    $encoder end
    puts "bad def: [$macro getName] turned, $moved on the east edge, [$cell getName] beside\
          [$other getName], bad_top_wire on TopMetal1"
  }
  default {
    utl::error FLW 998 "bad def: unknown fault $fault"
  }
}

write_def $::env(BAD_DEF)
puts "bad def: wrote $::env(BAD_DEF)"
