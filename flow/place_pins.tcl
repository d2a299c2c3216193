# Signal pins from the pin order file

set pin_file $::env(PIN_ORDER_FILE)
set edge_inset 20.0
set vertical_layer Metal4
set horizontal_layer Metal3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Read the order file into one list of port names per edge
set order [dict create]
set edge ""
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
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
    set step [expr {$high >= $low ? 1 : -1}]
    for {set bit $low} {$bit != $high + $step} {incr bit $step} {
      dict lappend order $edge "$bus\[$bit\]"
    }
  } else {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $line [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
      }
    }
    if {$names eq {}} {
      utl::error FLW 911 "pin order: $line matches no port"
    }
    dict lappend order $edge {*}[lsort -dictionary $names]
  }
}
close $file

# Every signal port is placed exactly once
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set count [llength [lsearch -all -exact $listed [$bterm getName]]]
  if {$count != 1} {
    utl::error FLW 912 "pin order: port [$bterm getName] is listed $count times"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 913 "pin order: a listed name is no port"
}

# Find the macro-free gap around the middle of a north or south edge
proc middle_gap {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set low [$core xMin]
  set high [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      continue
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
      continue
    }
    if {[$box xMax] <= $middle && [$box xMax] > $low} {
      set low [$box xMax]
    }
    if {[$box xMin] >= $middle && [$box xMin] < $high} {
      set high [$box xMin]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Spread each edge's pins evenly over its span
dict for {edge names} $order {
  switch $edge {
    south - north {
      lassign [middle_gap $edge] low high
      set layer $vertical_layer
      set size {0.3 1.0}
      set track 0.48
    }
    west - east {
      set low [expr {$core_ly + $edge_inset}]
      set high [expr {$core_uy - $edge_inset}]
      set layer $horizontal_layer
      set size {1.0 0.3}
      set track 0.42
    }
  }
  set count [llength $names]
  set pitch [expr {($high - $low) / ($count + 1)}]
  puts [format "pins: %-5s %3d pins on %s from %.1f to %.1f um, pitch %.2f um" \
    $edge $count $layer $low $high $pitch]
  set index 1
  foreach name $names {
    set position [expr {$track * round(($low + $index * $pitch) / $track)}]
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position $die_uy]}
      west {set location [list 0 $position]}
      east {set location [list $die_ux $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
