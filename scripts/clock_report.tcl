# Clock tree check

# Limits of the clock plan
set insertion_limit 3.0
set match_limit 0.3
set port_register_limit 0.5
set trunk_factor 2.0
set clocks {clk s_axi_aclk jtag_tck}
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "clocks: FAIL $message"
}

proc figure {name value unit} {
  puts "figure: $name $value $unit"
  puts $::report "figure: $name $value $unit"
}

# Load the design at the slow corner alone
define_corners slow
foreach lib [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
set design $::env(CLOCK_DB)
if {[file extension $design] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
  read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "clocks: read $design"

# Time routed wires as extracted, others as placed
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The rules give nominal wires. The slow corner takes 1.12 times their
# capacitance, as sign-off does, through the SPEF's capacitance unit.
set slow_capacitance 1.12
if {$routed} {
  set spef [file join [file dirname $::env(REPORT)] clocks.spef]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exec sed -i "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $slow_capacitance PF/" $spef
  read_spef $spef
  puts "clocks: parasitics extracted from the routes, capacitance times $slow_capacitance"
} else {
  set rc_corners slow
  source $::env(FLOW_DIR)/corner_rc.tcl
  estimate_parasitics -placement
  puts "clocks: parasitics estimated from the placement"
}

# Arrival midway between the early and late edge, as sign-off takes it. The
# earlier of the two edges counts, so that registers on the falling edge
# give their latency too.
proc arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early ne "" && $late ne ""} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {$times eq {}} {
    return ""
  }
  tcl::mathfunc::min {*}$times
}

proc is_macro {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

# Clock gates and other cells that drive clocks are no sinks of the tree
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

# Arrivals at the registers and at the SRAMs, clock by clock
set report [open $::env(REPORT) w]
set means [dict create]
puts $report [format "%-11s %7s %9s %9s %9s %9s %9s" clock pins "min (ns)" "max (ns)" \
  "mean (ns)" "skew (ns)" "SRAM (ns)"]
foreach clock $clocks {
  set register_arrivals {}
  set macro_arrivals {}
  set clock_arrivals [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set macro [is_macro $cell]
    if {!$macro && [drives_clock $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set time [arrival $pin]
      if {$time eq ""} {
        continue
      }
      if {$macro} {
        lappend macro_arrivals $time
        puts $report [format "  %-56s %.3f" [get_full_name $pin] $time]
      } else {
        lappend register_arrivals $time
        dict set ::register_arrival [get_full_name $pin] $time
        dict set clock_arrivals [get_full_name $pin] $time
      }
    }
  }
  if {$register_arrivals eq {}} {
    fail "$clock reaches no register"
    continue
  }
  lassign [stats $register_arrivals] low high mean
  dict set means $clock $mean
  set macro_text "-"
  set insertion $high
  if {$macro_arrivals ne {}} {
    lassign [stats $macro_arrivals] macro_low macro_high macro_mean
    set macro_text [format "%.3f-%.3f" $macro_low $macro_high]
    set insertion [expr {max($high, $macro_high)}]
    dict set macro_range $clock [list $macro_low $macro_high]
  }
  figure ${clock}_insertion [format %.3f $insertion] ns
  figure ${clock}_register_mean [format %.3f $mean] ns
  figure ${clock}_skew [format %.3f [expr {$high - $low}]] ns
  set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $clock_arrivals] 0 5]
  set line [format "%-11s %7d %9.3f %9.3f %9.3f %9.3f %9s" $clock [llength $register_arrivals] \
    $low $high $mean [expr {$high - $low}] $macro_text]
  puts $report $line
  puts "clocks: $line"
  foreach {pin time} $latest {
    puts $report [format "  latest %-49s %.3f" $pin $time]
  }
  if {$low == $high && $low == 0.0} {
    fail "$clock has no tree (every arrival is 0)"
  }
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion delay %.3f ns is over %.1f ns" $clock $insertion $insertion_limit]
  }
}

# AXI clock against the core clock
if {[dict exists $means clk] && [dict exists $means s_axi_aclk]} {
  set offset [expr {[dict get $means s_axi_aclk] - [dict get $means clk]}]
  puts $report [format "s_axi_aclk mean minus clk mean: %.3f ns (limit %.1f)" $offset $match_limit]
  puts [format "clocks: s_axi_aclk mean minus clk mean %.3f ns" $offset]
  figure s_axi_aclk_offset [format %.3f $offset] ns
  if {abs($offset) > $match_limit} {
    fail [format "s_axi_aclk mean is %.3f ns from clk's, over %.1f ns" $offset $match_limit]
  }
}

# SRAMs on an early branch
if {[info exists macro_range] && [dict exists $macro_range clk]} {
  lassign [dict get $macro_range clk] macro_low macro_high
  set lead [expr {[dict get $means clk] - $macro_high}]
  puts $report [format "SRAM clock pins lead the clk register mean by %.3f ns at least" $lead]
  figure clk_sram_insertion [format %.3f $macro_high] ns
  figure clk_sram_lead [format %.3f $lead] ns
  if {$lead <= 0.0} {
    fail [format "an SRAM clock pin is %.3f ns later than the clk register mean" [expr {-$lead}]]
  }
} else {
  fail "no SRAM clock pin is timed on clk"
}

# Registers at the data ports against their clock's mean
if {![info exists ::register_arrival]} {
  set ::register_arrival [dict create]
}
set worst_port_register 0.0
set worst_port_name ""
foreach port [get_ports -filter "direction != inout"] {
  set name [get_full_name $port]
  if {[lsearch -exact $clocks $name] >= 0 || [string match scan_* $name] || [string match *rst* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set registers [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $registers {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      set pin_name [get_full_name $pin]
      if {![dict exists $::register_arrival $pin_name]} {
        continue
      }
      foreach clock $clocks {
        if {[dict exists $means $clock] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
          set gap [expr {abs([dict get $::register_arrival $pin_name] - [dict get $means $clock])}]
          if {$gap > $worst_port_register} {
            set worst_port_register $gap
            set worst_port_name "$pin_name ($name)"
          }
        }
      }
    }
  }
}
puts $report [format "port registers: worst %.3f ns from their clock's mean at %s" \
  $worst_port_register $worst_port_name]
puts [format "clocks: port registers within %.3f ns of the mean" $worst_port_register]
figure port_register_gap [format %.3f $worst_port_register] ns
if {$worst_port_register > $port_register_limit} {
  fail [format "port register %s is %.3f ns from the mean, over %.1f ns" $worst_port_name \
    $worst_port_register $port_register_limit]
}

# Trunks from each clock port to the first branching net
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  set count 0
  while 1 {
    incr count
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      fail "trunk net [$net getName] of $clock has no wide rule"
    } else {
      foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5} {
          continue
        }
        if {[$layer_rule getWidth] < $trunk_factor * [$layer getWidth] ||
            [$layer_rule getSpacing] < $trunk_factor * [$layer getSpacing]} {
          fail "rule [$rule getName] of [$net getName] is narrower than $trunk_factor times on [$layer getName]"
        }
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    set next NULL
    if {[llength $loads] == 1} {
      set cell [get_lib_cells */[[[[lindex $loads 0] getInst] getMaster] getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            set next [$iterm getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  puts $report "trunk of $clock: $count nets to [$net getName], [llength $loads] branches"
  puts "clocks: trunk of $clock has $count nets"
  figure ${clock}_trunk_nets $count nets
}

# Core utilization by standard cells, without and with fill, taps and decaps
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] ||
            [string match *decap* [$master getName]]} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
if {$cell_area <= 0.0 || $free_area <= 0.0} {
  fail [format "no utilization: cells %.0f um2 in %.0f um2 of core beside the macros" $cell_area $free_area]
  set free_area 1.0
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set filled [expr {100.0 * ($cell_area + $filler_area) / $free_area}]
set line [format "cells %.0f um2, with fill %.0f um2, in %.0f um2 of core beside %.0f um2 of macros:\
  %.1f %%, %.1f %% with fill" $cell_area [expr {$cell_area + $filler_area}] $free_area $macro_area \
  $utilization $filled]
puts $report "utilization: $line"
puts "clocks: utilization $line"
figure core_area [format %.0f $core_area] um2
figure macro_area [format %.0f $macro_area] um2
figure cell_area [format %.0f $cell_area] um2
figure fill_area [format %.0f $filler_area] um2
figure cell_utilization [format %.1f $utilization] %
figure cell_utilization_with_fill [format %.1f $filled] %
foreach message $failures {
  puts $report "FAIL $message"
}
close $report

if {$failures ne {}} {
  utl::error FLW 990 "clocks: [llength $failures] failures, see $::env(REPORT)"
}
puts "clocks: PASS, report in $::env(REPORT)"
