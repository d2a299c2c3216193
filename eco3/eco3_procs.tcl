# Power recovery procedures

# Next smaller size of a cell in the library, or an empty string
proc eco3_smaller {master_name} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" [$master getName] -> other]
          && $other < $size && $other > $best_size} {
        set best [$master getName]
        set best_size $other
      }
    }
  }
  return $best
}

# Worst setup and hold slack and largest slew over a cell's signal pins
proc eco3_pin_figures {inst} {
  set setup 1e9
  set hold 1e9
  set slew 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF" && $value < $hold} {
      set hold $value
    }
    set value [get_property $pin slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return [list $setup $hold $slew]
}

# Write each logic cell with a smaller size, its slack and its slew
proc eco3_candidates {path} {
  set file [open $path w]
  puts $file "instance\tcell\tsmaller\tsetup_ns\thold_ns\tslew_ns"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set smaller [eco3_smaller [$master getName]]
    if {$smaller eq ""} {
      continue
    }
    lassign [eco3_pin_figures $inst] setup hold slew
    puts $file [join [list [$inst getName] [$master getName] $smaller \
                        [format %.4f $setup] [format %.4f $hold] [format %.4f $slew]] \t]
    incr count
  }
  close $file
  puts "eco3: $count cells with a smaller size written to $path"
}

# Take a buffer out and join its loads to its input net. Returns what
# eco3_restore_buffer needs to put it back.
proc eco3_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"
      || [llength [$output getBTerms]] > 0 || [llength [$input getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  lassign [$inst getLocation] x y
  set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [$input getName] [$output getName] $loads]
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $record
}

# Put a removed buffer back as it was
proc eco3_restore_buffer {record} {
  lassign $record name master x y orient input_name output_name loads
  set block [ord::get_db_block]
  set input [$block findNet $input_name]
  set output [odb::dbNet_create $block $output_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# Worst hold and setup slack over the given pins, as instance/pin names
proc eco3_load_slack {loads} {
  set hold 1e9
  set setup 1e9
  foreach load $loads {
    set pin [get_pins [lindex $load 0]/[lindex $load 1]]
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF" && $value < $hold} {
      set hold $value
    }
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF" && $value < $setup} {
      set setup $value
    }
  }
  return [list $hold $setup]
}

# Largest slew over the pins of a net
proc eco3_net_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}

# Take the wires off the nets that lost or regained a buffer
proc eco3_unroute_touched {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $::eco3_unrouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco3: $count nets that lost or regained a buffer unrouted"
}
