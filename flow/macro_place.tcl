# SRAM placement

# Arrangement
#   input ring: two upright strips of three facing pairs, banks m = 0, 1 in
#   the west strip and m = 2, 3 in the east strip, pin channel inside each pair
#   output buffer: OB0 and OB1 on the north edge, pins facing south
#   rollback: RB0 and RB1 on the south edge, pins facing north
# Every macro pin lies on its bottom edge in R0, so MX turns it north.
set west_column 150.0
set pair_gap 10.0
set north_gap 200.0
set south_gap 320.0
set halo 10.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_lx + $core_ux) / 2}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro: %-48s %-4s %9.2f %9.2f" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc find_macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the macros by instance name, with or without escaped brackets
set banks [dict create]
foreach inst [find_macros_named {^u_input_ring\.g_bank\\?\[(\d+)\\?\]\.}] {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> k
  dict set banks $k $inst
}
set output_even [find_macros_named {^u_output_buffer\.u_bank_even\.}]
set output_odd [find_macros_named {^u_output_buffer\.u_bank_odd\.}]
set rollback_west [find_macros_named {^u_rollback\.g_half\\?\[0\\?\]\.}]
set rollback_east [find_macros_named {^u_rollback\.g_half\\?\[1\\?\]\.}]
if {[dict size $banks] != 12 || [llength $output_even] != 1 || [llength $output_odd] != 1 ||
    [llength $rollback_west] != 1 || [llength $rollback_east] != 1} {
  utl::error FLW 901 "macro placement: expected 12 input ring banks and 4 other SRAMs"
}

# Input ring strips. Within a strip the channels share the height left by the
# six macros and the two back-to-back gaps.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set channel [expr {($core_uy - $core_ly - 6 * $bank_height - 2 * $pair_gap) / 3}]
puts [format "macro: input ring pin channel %.2f um" $channel]
set strip_x [dict create west [expr {$core_lx + $west_column}] east [expr {$core_ux - $bank_width}]]
foreach side {west east} lanes {{0 1} {2 3}} {
  set x [dict get $strip_x $side]
  # One pair per group of ring words, from the south, with the lower lane
  # bank below the channel
  set members {}
  foreach group {0 1 2} {
    foreach lane $lanes {
      lappend members [dict get $banks [expr {4 * $group + $lane}]]
    }
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    set y [expr {$core_ly + $pair * (2 * $bank_height + $channel + $pair_gap)}]
    put_macro [lindex $members [expr {2 * $pair}]] $x $y MX
    put_macro [lindex $members [expr {2 * $pair + 1}]] $x [expr {$y + $bank_height + $channel}] R0
  }
}

# Output buffer on the north edge, pins facing south
lassign [macro_size $output_even] output_width output_height
set y [expr {$core_uy - $output_height}]
put_macro $output_even [expr {$middle - $north_gap / 2 - $output_width}] $y R0
put_macro $output_odd [expr {$middle + $north_gap / 2}] $y R0

# Rollback on the south edge, pins facing north
lassign [macro_size $rollback_west] rollback_width rollback_height
put_macro $rollback_west [expr {$middle - $south_gap / 2 - $rollback_width}] $core_ly MX
put_macro $rollback_east [expr {$middle + $south_gap / 2}] $core_ly MX

# Keep standard cells off the macro edges
foreach inst [find_macros_named .] {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
