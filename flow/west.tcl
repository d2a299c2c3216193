# West-end logic

# The register file, the TAP, the BIST controller, their synchronizers and the
# AXI reset synchronizers are placed in the column between the west pins and
# the input ring's west strip. The core reset synchronizer stays free, next
# to rst_n at the middle of the south edge.
set west_patterns {^u_axi_regs\. ^u_tap\. ^u_bist\. ^u_sync_bist_ ^u_reset_axi}
set halo 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the west strip's edge
set strip_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string first u_input_ring [$inst getName]] == 0} {
    set strip_x [expr {min($strip_x, [[$inst getBBox] xMin])}]
  }
}
set x0 [$core xMin]
set x1 [expr {$strip_x - round($halo * $dbu)}]
if {$x1 <= $x0} {
  utl::error FLW 961 "west: no room west of the input ring strip"
}

# Collect the members by name
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $west_patterns {
    if {[regexp $pattern $name]} {
      lappend members $inst
      break
    }
  }
}
if {$members eq {}} {
  utl::error FLW 962 "west: no cell matches $west_patterns"
}

set region [odb::dbRegion_create $block west_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
set group [odb::dbGroup_create $region west_logic]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 963 [format "west: region from x %.1f to %.1f um, %d cells" \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [llength $members]]
