# Floorplan and scan chain check
#
# Inputs by environment: PLACED_DEF, PLATFORM_DIR and SRAM_DIR, for the
# floorplan group FLOW_CONFIG, PIN_ORDER_FILE and SYNTH_CELLS, and for the
# chains group RTL_DIR. CHECKS lists the groups to run, both by default.
# ROUTED=1 marks a routed design, whose signal wires must then lie on the
# signal layers.

set def_file $::env(PLACED_DEF)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "floorplan chains"}]
foreach group $checks {
  if {$group ni {floorplan chains}} {
    puts "check: FAIL unknown group $group in CHECKS"
    exit 1
  }
}
if {$checks eq {}} {
  puts "check: FAIL no group in CHECKS"
  exit 1
}
set halo 10.0
set utilization 0.56
set aspect 4.0
set chain_count 16
set macro_orients {R0 MX}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set supply_pin_count 5
# First register of each synchronizer module
set first_stages {ldpc_sync first_stage ldpc_reset_sync stage[0]}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

proc figure {name value unit} {
  puts "figure: $name $value $unit"
}

# Load the design
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

puts "check: groups $checks on $def_file"

if {"floorplan" in $checks} {
  set cells_file $::env(SYNTH_CELLS)
  set config_file $::env(FLOW_CONFIG)
  set pin_file $::env(PIN_ORDER_FILE)

  # Outline: 4:1 core at the starting utilization of the synthesized netlist
  set file [open $cells_file]
  set text [read $file]
  close $file
  regexp {standard cell area \(um2\)\s+([0-9.]+)} $text -> synth_cell_area
  regexp {macro area \(um2\)\s+([0-9.]+)} $text -> synth_macro_area
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set start [expr {($synth_cell_area + $synth_macro_area) / $core_area}]
  verdict "starting utilization" [expr {abs($start - $utilization) < 0.005}] \
    [format "%.3f of a %.0f um2 core, target %.2f" $start $core_area $utilization]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  verdict "core aspect" [expr {abs($ratio - $aspect) < 0.02}] [format "%.3f, target %.1f" $ratio $aspect]

  # Placed utilization, without fill cells
  set cell_area 0.0
  set macros {}
  set cells {}
  set fill_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fill_count
    } else {
      lappend cells $inst
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  }
  set placed [expr {($cell_area + $macro_area) / $core_area}]
  verdict "placed utilization" [expr {$placed < 0.75}] \
    [format "%.3f (cells %.0f um2, macros %.0f um2, %d fill cells left out)" $placed $cell_area $macro_area $fill_count]

  # Macros: inside the core, R0 or MX, apart from each other
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $macro_orients} {
      lappend bad "[$inst getName] is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] leaves the core"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  verdict "macros" [expr {[llength $macros] == 16 && $bad eq {}}] \
    "[llength $macros] macros[expr {$bad eq {} ? {} : {, } }][join [lrange $bad 0 4] {, }]"

  # Keep-outs: no standard cell within the halo of a macro
  set margin [expr {round($halo * $dbu)}]
  set intruders 0
  set example ""
  foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
          [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        incr intruders
        set example " such as [$inst getName] at [$macro getName]"
        break
      }
    }
  }
  verdict "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within $halo um of a macro$example"

  # Pins on the edges of the order file, north and south ones between macros
  set edge ""
  set expected [dict create]
  set file [open $pin_file]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$line in {north south east west}} {
      set edge $line
      continue
    }
    dict set expected $line $edge
  }
  close $file
  proc edge_of {name expected} {
    dict for {pattern edge} $expected {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name_bus bit] && $name_bus eq $bus &&
            $bit >= min($low, $high) && $bit <= max($low, $high)} {
          return $edge
        }
      } elseif {[string match $pattern $name]} {
        return $edge
      }
    }
    return none
  }
  set misplaced {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr pin_count
    set want [edge_of [$bterm getName] $expected]
    set box [$bterm getBBox]
    set layer [[[lindex [$bterm getBPins] 0] getBoxes] getTechLayer]
    set actual inside
    if {[$box yMin] == [$die yMin]} {set actual south}
    if {[$box yMax] == [$die yMax]} {set actual north}
    if {[$box xMin] == [$die xMin]} {set actual west}
    if {[$box xMax] == [$die xMax]} {set actual east}
    if {$actual ne $want} {
      lappend misplaced "[$bterm getName] on $actual, not $want"
      continue
    }
    if {$actual in {north south}} {
      foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax] &&
            (($actual eq "south" && [$mbox yMin] == [$core yMin]) ||
             ($actual eq "north" && [$mbox yMax] == [$core yMax]))} {
          lappend misplaced "[$bterm getName] faces [$macro getName]"
        }
      }
    }
  }
  verdict "pin sides" [expr {$misplaced eq {}}] \
    "$pin_count signal pins[expr {$misplaced eq {} ? {} : {, } }][join [lrange $misplaced 0 4] {, }]"

  # Routing layers of the flow settings, and the grid's layers
  set file [open $config_file]
  set settings [read $file]
  close $file
  regexp {export MIN_ROUTING_LAYER = (\S+)} $settings -> min_layer
  regexp {export MAX_ROUTING_LAYER = (\S+)} $settings -> max_layer
  set tech [ord::get_db_tech]
  set low [lsearch -exact $signal_layers $min_layer]
  set high [lsearch -exact $signal_layers $max_layer]
  verdict "signal layers" [expr {$low >= 0 && $high >= $low}] "$min_layer to $max_layer"

  # Routed signal wires on those layers alone
  set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
  set allowed [lrange $signal_layers [expr {max($low, 0)}] $high]
  set wire_layers [dict create]
  set wired_nets 0
  set outside {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    incr wired_nets
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set name [[$shape getTechLayer] getName]
      dict incr wire_layers $name
      if {$name ni $allowed && [llength $outside] < 5} {
        lappend outside "[$net getName] on $name"
      }
    }
  }
  set used [lsort [dict keys $wire_layers]]
  set beyond {}
  foreach name $used {
    if {$name ni $allowed} {
      lappend beyond $name
    }
  }
  if {$routed} {
    verdict "routed layers" [expr {$wired_nets > 0 && $beyond eq {}}] \
      "$wired_nets routed nets on [join $used {, }][expr {$outside eq {} ? {} : ", such as [join $outside {, }]"}]"
  } elseif {$wired_nets > 0} {
    verdict "routed layers" 0 "$wired_nets nets have wires, but ROUTED is not set"
  } else {
    puts "check: routed layers not judged: the placed design has no signal wires"
  }

  set grid_used {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          set name [[$wire getTechLayer] getName]
          if {$name ni $grid_used} {
            lappend grid_used $name
          }
        }
      }
    }
  }
  verdict "grid layers" [expr {[lsort $grid_used] eq [lsort $grid_layers]}] \
    "[lsort $grid_used], target [lsort $grid_layers]"

  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set count 0
    if {$bterm ne "NULL"} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
            incr count
          }
        }
      }
    }
    verdict "supply pins $net_name" [expr {$count == $supply_pin_count}] \
      "$count on $supply_pin_layer, target $supply_pin_count"
  }
}

if {"chains" in $checks} {
  # Scan chains: follow each scan input through flops, lockup latches and the
  # buffers, inverters and hold delay cells that repair put in
  proc next_in_chain {net out_name} {
    set queue [list $net 0]
    set seen {}
    while {$queue ne {}} {
      set queue [lassign $queue net cells]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list end "" $cells]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          return [list flop $inst $cells]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
          return [list latch $inst $cells]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet] [expr {$cells + 1}]
            }
          }
        }
      }
    }
    return [list lost "" 0]
  }

  proc driver_of {net} {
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

  # Trace a clock pin back through the tree's buffers and inverters and the
  # clock gates to its port, as the port and the edge
  proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net eq "NULL"} {
        return "no net"
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return "no driver of [$net getName]"
      }
      if {[catch {$driver getInst} inst]} {
        return [list [$driver getName] [expr {$inverted ? "fall" : "rise"}]]
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        return "[$inst getName] ($master)"
      }
    }
    return "a loop"
  }

  # Trace a data pin back through buffers, inverters and delay cells
  proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net eq "NULL"} {
        return {none ""}
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return {none ""}
      }
      if {[catch {$driver getInst} inst]} {
        return [list port [$driver getName]]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[$inst findITerm SCD] ne "NULL"} {
        return [list flop $inst]
      } else {
        return [list logic $inst]
      }
    }
    return {none ""}
  }

  proc plain {name} {
    string map {\\ {}} $name
  }

  # Walk the chains, and check the clocks of each pair of neighbours. A
  # latch on the first flop's clock, open while that clock is low, joins a
  # rising-edge flop to one on another clock or on the falling edge. A
  # falling-edge flop passes its bit half a period later and needs none.
  set clock_ports {clk s_axi_aclk jtag_tck}
  set lengths {}
  set on_chains 0
  set chain_ends {}
  set latch_inputs {}
  set clock_changes 0
  set edge_changes 0
  set same_clock 0
  set found_lockups 0
  set repeaters 0
  set faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set chain_lockups 0
    set latches {}
    set previous ""
    set visited {}
    while 1 {
      lassign [next_in_chain $net "scan_out\[$chain\]"] kind inst cells
      incr repeaters $cells
      if {$kind ni {flop latch}} {
        break
      }
      if {[dict exists $visited [$inst getName]]} {
        set kind loop
        break
      }
      dict set visited [$inst getName] 1
      set net [[$inst findITerm Q] getNet]
      if {$kind eq "latch"} {
        if {$previous ne "" && $latches eq {}} {
          lappend latch_inputs $chain $previous
        }
        lappend latches $inst
        incr chain_lockups
        continue
      }
      incr length
      if {$previous eq ""} {
        if {$latches ne {}} {
          lappend faults "chain $chain: lockup latch [plain [[lindex $latches 0] getName]] before its first flop"
        }
      } else {
        set from [clock_root [$previous findITerm CLK]]
        set to [clock_root [$inst findITerm CLK]]
        set pair "chain $chain: [plain [$previous getName]] to [plain [$inst getName]]"
        if {[lindex $from 0] ni $clock_ports || [lindex $to 0] ni $clock_ports} {
          lappend faults "$pair: clocks traced to $from and $to"
        } else {
          lassign $from from_port from_edge
          lassign $to to_port to_edge
          if {$from_port ne $to_port} {
            incr clock_changes
          } elseif {$from_edge ne $to_edge} {
            incr edge_changes
          } else {
            incr same_clock
          }
          set need [expr {$from_edge eq "rise" && ($from_port ne $to_port || $to_edge eq "fall")}]
          if {$from_edge eq "fall" && $to_edge eq "fall" && $from_port ne $to_port} {
            lappend faults "$pair: falling edges of $from_port and $to_port"
          } elseif {$need && $latches eq {}} {
            lappend faults "$pair: $from_port $from_edge to $to_port $to_edge without a lockup latch"
          } elseif {!$need && $latches ne {}} {
            lappend faults "$pair: $from_port $from_edge to $to_port $to_edge with [llength $latches] lockup latches"
          } elseif {[llength $latches] > 1} {
            lappend faults "$pair: [llength $latches] lockup latches"
          }
          foreach latch $latches {
            set gate [clock_root [$latch findITerm GATE_N]]
            if {$gate ne $from} {
              lappend faults "$pair: lockup latch [plain [$latch getName]] on $gate, not $from"
            }
          }
        }
      }
      set latches {}
      set previous $inst
    }
    if {$kind eq "end" && $latches ne {}} {
      lappend faults "chain $chain: lockup latch [plain [[lindex $latches 0] getName]] behind its last flop"
    }
    incr found_lockups $chain_lockups
    lappend lengths [expr {$kind eq "end" ? $length : -1}]
    incr on_chains $length
    if {$kind eq "end" && $previous ne ""} {
      lappend chain_ends $chain $previous
    }
    if {$kind ne "end"} {
      puts "check: chain $chain: $kind after $length flops"
    }
    figure "chain_${chain}_length" $length flops
    figure "chain_${chain}_lockups" $chain_lockups latches
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  figure scan_flops $scan_flops flops
  figure lockup_latches $found_lockups latches
  figure chain_repeaters $repeaters cells
  verdict "scan chains" [expr {$shortest >= 0 && $longest - $shortest <= 1 && $on_chains == $scan_flops}] \
    "lengths $shortest to $longest, $on_chains of $scan_flops scan flops on $chain_count chains"

  foreach fault [lrange $faults 0 9] {
    puts "check: $fault"
  }
  verdict "lockup latches" [expr {$faults eq {}}] \
    "latches $found_lockups, clock changes $clock_changes, edge changes $edge_changes,\
     pairs on one clock edge $same_clock, faults [llength $faults]"

  # Synchronizers of the RTL and the flops of their first stages
  set instances {}
  foreach source [glob -nocomplain $::env(RTL_DIR)/*.sv] {
    set file [open $source]
    set text [read $file]
    close $file
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach {- module instance} [regexp -all -inline \
        {\m(ldpc_sync|ldpc_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
      lappend instances $instance [dict get $first_stages $module]
    }
  }
  set first_stage_flops [dict create]
  set unmatched {}
  foreach {instance register} $instances {
    set pattern "(^|\\.)[regsub -all {[][\\.$^*+?(){}|]} "$instance.$register" {\\&}](\\\[|\\\$|\$)"
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL" && [regexp $pattern [plain [$inst getName]]]} {
        dict set first_stage_flops [$inst getName] $instance
        incr count
      }
    }
    if {$count == 0} {
      lappend unmatched $instance
    }
  }

  # A chain must not end on a synchronizer's first stage, named so or taking
  # its data from a flop on another clock. Nor may one stand before a lockup
  # latch, which is transparent in function mode and would be a second load.
  set bad_ends {}
  foreach {place list} [list "ends on" $chain_ends "feeds a lockup latch from" $latch_inputs] {
    foreach {chain inst} $list {
      set name [plain [$inst getName]]
      lassign [data_source [$inst findITerm D]] kind source
      if {[dict exists $first_stage_flops [$inst getName]]} {
        lappend bad_ends "chain $chain $place $name, first stage of [dict get $first_stage_flops [$inst getName]]"
      } elseif {$kind eq "flop" && [lindex [clock_root [$source findITerm CLK]] 0] ne
                [lindex [clock_root [$inst findITerm CLK]] 0]} {
        lappend bad_ends "chain $chain $place $name, which samples [plain [$source getName]] of another clock"
      }
    }
  }
  foreach message $bad_ends {
    puts "check: $message"
  }
  set known [llength [dict keys $first_stage_flops]]
  verdict "chain ends" [expr {$instances ne {} && $unmatched eq {} && $bad_ends eq {} &&
                              [llength $chain_ends] == 2 * $chain_count}] \
    "[expr {[llength $chain_ends] / 2}] chain ends and [expr {[llength $latch_inputs] / 2}] latch inputs,\
     [llength $bad_ends] on a first stage, $known first-stage\
     flops of [expr {[llength $instances] / 2}] synchronizers[expr {$unmatched eq {} ? {} : ", none found for $unmatched"}]"
}

if {$failures > 0} {
  puts "check: FAILED ($failures)"
  exit 1
}
puts "check: PASSED"
