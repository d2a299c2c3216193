# Floorplan check of the placed design
#
# Inputs by environment: PLACED_DEF, FLOW_CONFIG, PIN_ORDER_FILE, SYNTH_CELLS,
# PLATFORM_DIR and SRAM_DIR

set def_file $::env(PLACED_DEF)
set config_file $::env(FLOW_CONFIG)
set pin_file $::env(PIN_ORDER_FILE)
set cells_file $::env(SYNTH_CELLS)
set halo 10.0
set utilization 0.56
set aspect 4.0
set chain_count 16
set macro_orients {R0 MX}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set supply_pin_count 5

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

# Load the placed design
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

# Placed utilization, for the record
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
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
  [format "%.3f (cells %.0f um2, macros %.0f um2)" $placed $cell_area $macro_area]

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

# Scan chains: follow each scan input through flops, lockup latches and the
# buffers that repair put in
proc next_in_chain {net out_name} {
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list end ""]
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
        return [list flop $inst]
      } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
        return [list latch $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list lost ""]
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  while 1 {
    lassign [next_in_chain $net "scan_out\[$chain\]"] kind inst
    if {$kind eq "flop"} {
      incr length
    } elseif {$kind ne "latch"} {
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths [expr {$kind eq "end" ? $length : -1}]
  incr on_chains $length
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "scan chains" [expr {$shortest >= 0 && $longest - $shortest <= 1 && $on_chains == $scan_flops}] \
  "lengths $shortest to $longest, $on_chains of $scan_flops scan flops on $chain_count chains"

if {$failures > 0} {
  puts "check: FAILED ($failures)"
  exit 1
}
puts "check: PASSED"
