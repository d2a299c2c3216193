# Input ring channels

# Each pair of input ring macros faces across a channel that holds their pin
# side flops. The two wrappers are placed in their own channel, and the
# placer keeps other cells out of it. A soft blockage in front of each mouth
# keeps the cells beside the strip from taking the room that the channel's
# wires need to leave it.
set halo 10.0
set mouth_depth 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set margin [expr {round($halo * $dbu)}]
set depth [expr {round($mouth_depth * $dbu)}]

# Sort the banks of each strip from south to north
set strips [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" ||
      ![regexp {^u_input_ring\.g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box xMax] < $middle ? "west" : "east"}]
  dict lappend strips $side [list [$box yMin] $bank $inst]
}

# Collect the wrapper cells of each bank
set wrappers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^u_input_ring\.g_bank\\?\[(\d+)\\?\]\.u_sram\.} [$inst getName] -> bank]} {
    dict lappend wrappers $bank $inst
  }
}

dict for {side banks} $strips {
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 6} {
    utl::error FLW 971 "channels: [llength $banks] input ring macros in the $side strip, not 6"
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    lassign [lindex $banks [expr {2 * $pair}]] -> lower_bank lower
    lassign [lindex $banks [expr {2 * $pair + 1}]] -> upper_bank upper
    set strip_x0 [[$lower getBBox] xMin]
    set strip_x1 [[$lower getBBox] xMax]
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]

    # Take back the soft blockages that macro placement puts into a channel
    # closed at one end, where the pin side flops belong
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMax] > $strip_x0 && [$box xMin] < $strip_x1 &&
          [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbBlockage_destroy $blockage
      }
    }

    # Keep the mouth toward the middle free for the channel's wires
    if {$side eq "west"} {
      set mouth_x0 [expr {$strip_x1 + $margin}]
      set mouth_x1 [expr {$mouth_x0 + $depth}]
    } else {
      set mouth_x1 [expr {$strip_x0 - $margin}]
      set mouth_x0 [expr {$mouth_x1 - $depth}]
    }
    set blockage [odb::dbBlockage_create $block $mouth_x0 $y0 $mouth_x1 $y1]
    $blockage setSoft
    utl::info FLW 972 [format "channels: %s pair %d from y %.1f to %.1f um, mouth x %.1f to %.1f um" \
      $side $pair [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($mouth_x0) / $dbu}] [expr {double($mouth_x1) / $dbu}]]
  }
}
