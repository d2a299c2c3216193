# Timing of the hand-off netlist in one mode at one corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Read the constraints behind the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Report the worst path of the design and of the port paths on each side
set mode $::env(MODE)
set corner $::env(CORNER)
set label $::env(LABEL)
foreach {group side} {all max all min inputs max inputs min outputs max outputs min} {
  switch $group {
    all {set paths [find_timing_paths -path_delay $side -sort_by_slack]}
    inputs {set paths [find_timing_paths -path_delay $side -from [all_inputs] -sort_by_slack]}
    outputs {set paths [find_timing_paths -path_delay $side -to [all_outputs] -sort_by_slack]}
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $paths]} {
    puts "timing: $mode $corner $label $group $check none"
    continue
  }
  set path [lindex $paths 0]
  puts [format "timing: %s %s %s %s %s %.4f ns, %s to %s" $mode $corner $label $group $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Find the early or late arrival of a clock edge at a register's clock pin,
# from the edge at the clock's port
proc clock_arrival {pin clock fall side} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head [expr {$fall ? "($clock v)" : "($clock ^)"}]
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] $fall]]
  foreach line [split $text \n] {
    set at [string first $head $line]
    if {$at < 0} {
      continue
    }
    set times [string range $line [expr {$at + [string length $head]}] end]
    foreach {- early late} [regexp -all -inline {[rf] (-?[0-9][0-9.eE+-]*):(-?[0-9][0-9.eE+-]*)} $times] {
      return [expr {($side eq "early" ? $early : $late) - $edge}]
    }
  }
  error "no arrival of $head at $pin"
}

# Write stand-alone constraints when asked to
if {[info exists ::env(SDC_OUT)]} {
  # Write the constraints as the timer holds them
  set written $::env(SDC_OUT).written
  write_sdc -no_timestamp -digits 6 $written

  # Replace each reference pin by its clock arrival at this corner. The timer
  # counts a -max delay from the late arrival at the pin and a -min delay from
  # the early one, on inputs and outputs alike, so the numbers keep every
  # port path's slack.
  set source [open $written]
  set body {}
  set arrivals [dict create]
  while {[gets $source line] >= 0} {
    set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {[regexp $pattern $line -> command value options pin ports]} {
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "no clock in: $line"
      }
      set fall [string match "*-clock_fall*" $options]
      set side [expr {[string match "*-max*" $options] ? "late" : "early"}]
      set arrival [clock_arrival $pin $clock $fall $side]
      if {[string match "set_input*" $command]} {
        set value [expr {$value + $arrival}]
      } else {
        set value [expr {$value - $arrival}]
      }
      set line [format "%s %.6f %s %s" $command $value $options $ports]
      dict set arrivals [list $clock [expr {$fall ? "fall" : "rise"}] $side $pin] $arrival
    }
    if {[string match "*-reference_pin*" $line]} {
      error "reference pin left in: $line"
    }
    lappend body $line
  }
  close $source

  # Write the stand-alone constraints with the corner and the arrivals
  set target [open $::env(SDC_OUT) w]
  puts $target "# Constraints of $::env(DESIGN) in the $mode mode, for the $corner corner"
  puts $target "#"
  puts $target "# Port delays count from the clock edge at the clock port. Each includes the"
  puts $target "# clock arrival at the register that the project's constraints take as"
  puts $target "# reference, timed on the routed netlist at $::env(CORNER_NAME) with"
  puts $target "# $::env(RC) parasitics: the late arrival for -max and the early one for -min."
  dict for {key arrival} $arrivals {
    lassign $key clock edge side pin
    puts $target [format "# %-10s %s %-5s %8.4f ns at %s" $clock $edge $side $arrival $pin]
    puts [format "timing: %s %s arrival %s %s %s %.4f ns at %s" $mode $corner $clock $edge $side $arrival $pin]
  }
  puts $target [join $body \n]
  close $target
  file delete $written
  puts "timing: $mode $corner wrote $::env(SDC_OUT)"
}
