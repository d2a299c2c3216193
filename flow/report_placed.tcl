# Reports on the placed design

set work $::env(WORK)
set results $::env(RESULTS_DIR)

# Load the placed design at the slow corner
foreach lib [list \
  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the placed design for the picture and the floorplan check
write_def $work/placed.def
puts "report: wrote $work/placed.def"

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $work/placed_setup.rpt
report_wns -digits 3 > $work/placed_slack.rpt
report_tns -digits 3 >> $work/placed_slack.rpt
report_worst_slack -max -digits 3 >> $work/placed_slack.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
puts "report: setup paths in $work/placed_setup.rpt"

# Route globally for congestion, on the flow's layers
set file [open $::env(PROJECT_DIR)/flow/config.mk]
set settings [read $file]
close $file
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  regexp "export $name = (\\S+)" $settings -> ::env($name)
}
source $::env(PROJECT_DIR)/flow/fastroute.tcl

# Leave the clock nets to the clock tree, which is not built yet. The
# router passes over special nets.
set skipped 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      $net setSpecial
      incr skipped
      break
    }
  }
}
puts "report: $skipped clock nets left out of the global route"
global_route -congestion_report_file $work/placed_congestion.rpt -allow_congestion -verbose

# Count global routes across the middle cut, layer by layer, against the
# tracks of the horizontal layers there
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set crossings [dict create]
set crossing_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $middle && [$box xMax] > $middle} {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  foreach layer $layers {
    dict incr crossings $layer
  }
  if {$layers ne {}} {
    incr crossing_nets
  }
}
set report [open $work/placed_middle_cut.rpt w]
puts $report [format "Global routes across x = %.1f um (core %.1f um tall)" \
  [expr {double($middle) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "%-8s %10s %10s %8s" layer crossings tracks share]
set total 0
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set count [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
  set tech_layer [$tech findLayer $layer]
  set tracks "-"
  set share "-"
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set grid [$block findTrackGrid $tech_layer]
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y >= [$core yMin] && $y <= [$core yMax]} {
        incr tracks
      }
    }
    set share [format "%.1f%%" [expr {100.0 * $count / $tracks}]]
  }
  incr total $count
  puts $report [format "%-8s %10d %10s %8s" $layer $count $tracks $share]
}
puts $report [format "%-8s %10d" all $total]
puts $report [format "%-8s %10d" nets $crossing_nets]
close $report
puts "report: middle cut in $work/placed_middle_cut.rpt"
