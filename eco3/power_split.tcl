# Power of a routed database on the sign-off workload

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(POWER_DEF)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_db $::env(POWER_DB)
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(POWER_RCX)
}

# Take the port loads and the pin activities of the sign-off's power run,
# whose densities are in transitions a second
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $::env(POWER_ACTIVITY)

# Record each cell's power
set registers {}
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  dict set power [get_full_name $inst] [list $cell {*}[sta::instance_power $inst [sta::cmd_scene]]]
  if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} $cell]} {
    lappend registers $inst
  }
}

# Silence every pin of the registers but the clock, and read their
# internal power again, which is then the clock pins' alone
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin lib_pin_name] ni {CLK GATE GATE_N}} {
      set_power_activity -pins $pin -density 0 -duty 0.5
    }
  }
}
set clock_part [dict create]
foreach inst $registers {
  dict set clock_part [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
set total 0.0
dict for {name values} $power {
  set clock [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0.0}]
  puts $table [join [list [string map {\\ {}} $name] {*}$values $clock] \t]
  set total [expr {$total + [lindex $values 4]}]
}
close $table
puts "power-split: [dict size $power] instances, [llength $registers] registers, total [format %.2f [expr {$total * 1000}]] mW"
