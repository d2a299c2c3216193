# Zone regions of the node rings

# Names shared with the RTL. The package folds each ring into two rows of
# FOLD_COLUMNS columns, the top row from position FOLD_TOP_WEST westmost for
# FOLD_TOP_LENGTH positions, and the bottom row back from east to west. Zone z
# holds the columns from ZONE_<z>_START up to the next start or ZONE_END. The
# ring registers carry VALUE_WIDTH bits a position in their bit index.
set package_file $::env(ZONE_PACKAGE)
set code_package_file $::env(CODE_PACKAGE)
set zone_start_pattern {ZONE_(\d+)_START}
set zone_end_name ZONE_END
set fold_names {FOLD_TOP_WEST FOLD_TOP_LENGTH FOLD_COLUMNS VALUE_WIDTH}
set node_count_name N
set ring_register_pattern {^u_core\.u_(?:variable|check)_ring\.value\\?\[(\d+)\\?\]}
# Fill of the ring rows, their distance from the macros on the edges, and
# the room left in front of the input ring channels' mouths
set row_fill 0.7
set edge_clearance 20.0
set mouth_clearance 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the fold and the zone table
proc read_localparams {path} {
  set values [dict create]
  if {![file exists $path]} {
    return $values
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;} $text] {
    dict set values $name $value
  }
  return $values
}
set parameters [dict merge [read_localparams $code_package_file] [read_localparams $package_file]]
set starts [dict create]
dict for {name value} $parameters {
  if {[regexp "^${zone_start_pattern}\$" $name -> zone]} {
    dict set starts $zone $value
  }
}
set missing {}
foreach name [list {*}$fold_names $zone_end_name $node_count_name] {
  if {![dict exists $parameters $name]} {
    lappend missing $name
  }
}
if {$missing ne {} || [dict size $starts] == 0} {
  utl::error FLW 951 "zones: no fold or zone table in $package_file (missing [join $missing {, }])"
}
foreach name $fold_names {
  set [string tolower $name] [dict get $parameters $name]
}
set nodes [dict get $parameters $node_count_name]
set zone_order [lsort -integer [dict keys $starts]]
set zone_limits {}
foreach zone $zone_order {
  lappend zone_limits [dict get $starts $zone]
}
lappend zone_limits [dict get $parameters $zone_end_name]

# Middle band between the input ring strips, one slot a column
set core [$block getCoreArea]
set band_low [$core xMin]
set band_high [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [string first u_input_ring [$inst getName]] != 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle && [$box xMax] > $band_low} {
    set band_low [$box xMax]
  }
  if {[$box xMin] > $middle && [$box xMin] < $band_high} {
    set band_high [$box xMin]
  }
}
set band_low [expr {$band_low + round($mouth_clearance * $dbu)}]
set band_high [expr {$band_high - round($mouth_clearance * $dbu)}]
set column_width [expr {double($band_high - $band_low) / $fold_columns}]

# Rows below the macros on the north edge and above those on the south edge
set row_low [$core yMin]
set row_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && [$box yMax] > $row_low} {
    set row_low [$box yMax]
  }
  if {[$box yMax] == [$core yMax] && [$box yMin] < $row_high} {
    set row_high [$box yMin]
  }
}
set clearance [expr {round($edge_clearance * $dbu)}]
set row_low [expr {$row_low + $clearance}]
set row_high [expr {$row_high - $clearance}]

# Zone and row of each ring register, as the package folds the ring. The
# tie cells of its pins carry the register's name and go with it.
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp $ring_register_pattern [$inst getName] -> bit]} {
    continue
  }
  set position [expr {$bit / $value_width}]
  set offset [expr {($position - $fold_top_west + $nodes) % $nodes}]
  if {$offset < $fold_top_length} {
    set row top
    set column $offset
  } else {
    set row bottom
    set column [expr {$nodes - 1 - $offset}]
  }
  set zone [lindex $zone_order end]
  foreach candidate $zone_order limit [lrange $zone_limits 1 end] {
    if {$column < $limit} {
      set zone $candidate
      break
    }
  }
  dict lappend members "$zone $row" $inst
}

# One region a zone and row. The placer keeps other cells out of regions, so
# each is only as tall as its registers need.
foreach zone $zone_order first [lrange $zone_limits 0 end-1] last [lrange $zone_limits 1 end] {
  set x0 [expr {round($band_low + $first * $column_width)}]
  set x1 [expr {round($band_low + $last * $column_width)}]
  foreach row {top bottom} {
    set zone_members {}
    if {[dict exists $members "$zone $row"]} {
      set zone_members [dict get $members "$zone $row"]
    }
    set area 0.0
    set registers 0
    foreach inst $zone_members {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr registers
      }
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set height [expr {round($area / $row_fill / ($x1 - $x0))}]
    if {$row eq "top"} {
      set y0 [expr {$row_high - $height}]
      set y1 $row_high
    } else {
      set y0 $row_low
      set y1 [expr {$row_low + $height}]
    }
    set name "zone_${zone}_$row"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $zone_members {
      $group addInst $inst
    }
    utl::info FLW 952 [format "zones: %s from x %.1f to %.1f um, %.1f um tall, %d ring registers" \
      $name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
      $registers]
  }
}
