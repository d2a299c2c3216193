# Block outline from the netlist

# Core at 4:1 from the starting utilization of cells and macros. The die
# adds room for the power ring around the core.
set utilization 0.56
set aspect 4.0
set ring_margin 20.0

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Snap the core to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($aspect * $core_height / $site_width)}]

# The outline was fixed at RTL freeze. A netlist whose area would give
# another outline is reported, and keeps the frozen one.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  set derived [format "%.2f x %.2f" $core_width $core_height]
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  set frozen [format "%.2f x %.2f" $core_width $core_height]
  if {$derived ne $frozen} {
    utl::warn FLW 901 "outline: the netlist gives a core of $derived um, the frozen core is $frozen um"
  }
}
set die_width [expr {$core_width + 2 * $ring_margin}]
set die_height [expr {$core_height + 2 * $ring_margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $ring_margin $ring_margin \
  [expr {$ring_margin + $core_width}] [expr {$ring_margin + $core_height}]]

# Write the derived numbers
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cell area, synthesized (um2)" [format %.0f $cell_area] \
  "macro area (um2)" [format %.0f $macro_area] \
  "starting utilization" $utilization \
  "core area needed (um2)" [format %.0f $core_area] \
  "core width x height (um)" [format "%.2f x %.2f" $core_width $core_height] \
  "core area (um2)" [format %.0f [expr {$core_width * $core_height}]] \
  "die width x height (um)" [format "%.2f x %.2f" $die_width $die_height] \
  "die area" $::env(DIE_AREA) \
  "core area" $::env(CORE_AREA)] {
  puts $report [format "%-40s %s" $label $value]
  puts [format "outline: %-40s %s" $label $value]
}
close $report
