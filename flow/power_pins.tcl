# Supply pins of the block

# The chip feeds each rail through five TopMetal2 pins at mid-height, spread
# along the strip.
set pin_layer TopMetal2
set pin_fractions {0.1 0.3 0.5 0.7 0.9}
set pin_length 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set layer [[ord::get_db_tech] findLayer $pin_layer]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Find the strap nearest mid-height
  set best ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      if {[$wire getDX] < [$core dx] / 2} {
        continue
      }
      set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $wire
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "power pins: no $pin_layer strap on $net_name"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # Keep the pin edges on the 5 nm drawing grid
  set grid [expr {round(0.005 * $dbu)}]
  foreach fraction $pin_fractions {
    set center [expr {[$core xMin] + round($fraction * [$core dx])}]
    set center [expr {round(double($center) / $grid) * $grid}]
    set half [expr {round($pin_length * $dbu / 2)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$center - $half}] [$best yMin] \
      [expr {$center + $half}] [$best yMax]
    $pin setPlacementStatus FIRM
    puts [format "power pins: %s on %s at x %.1f um, y %.2f to %.2f um" $net_name $pin_layer \
      [expr {double($center) / $dbu}] [expr {double([$best yMin]) / $dbu}] \
      [expr {double([$best yMax]) / $dbu}]]
  }
}
