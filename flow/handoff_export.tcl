# Hand-off netlists and abstract

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave the masters without signal pins (fill) out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "export: netlists without [join $physical {, }]"

# Write the netlists with and without supply pins
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)

# Write the abstract with every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)

# List the block's own shapes on the top layers, where the obstructions
# follow them instead of the die
set top_layers $::env(SHAPE_LAYERS)
set shapes {}
proc add_via_shapes {via dx dy} {
  global top_layers shapes
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $top_layers} {
      lappend shapes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
}

# Take the special wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        add_via_shapes $via $x $y
      } elseif {[[$box getTechLayer] getName] in $top_layers} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set special [llength $shapes]

# Take the signal wires and their vias
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bounds [$via getBBox]
      add_via_shapes $via [expr {[$shape xMin] - [$bounds xMin]}] [expr {[$shape yMin] - [$bounds yMin]}]
    } elseif {[[$shape getTechLayer] getName] in $top_layers} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# Stop on a cell with shapes on the top layers, which the list leaves out
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $top_layers} {
      error "cell $name has shapes on [$layer getName], which the obstructions do not follow"
    }
  }
}

# Write the shapes in database units
set file [open $::env(SHAPES) w]
puts $file "# dbu $dbu"
foreach item $shapes {
  puts $file [join $item \t]
}
close $file
puts "export: [llength $shapes] shapes on [join $top_layers {, }], [expr {[llength $shapes] - $special}] of them from signal wires, none from cells"

# List the die and, for each signal port, the cell pins on its net
set die [$block getDieArea]
set file [open $::env(PORTS) w]
puts $file [format "# die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
  [expr {double([$die yMax]) / $dbu}]]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set row [list [$bterm getName] [$bterm getIoType] [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend row [join [list [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$iterm getIoType]] " "]
  }
  puts $file [join $row \t]
  incr ports
}
close $file

set instances [llength [$block getInsts]]
puts "export: $ports signal ports, $instances instances, die [format %.2f [expr {double([$die dx]) / $dbu}]] x [format %.2f [expr {double([$die dy]) / $dbu}]] um"
