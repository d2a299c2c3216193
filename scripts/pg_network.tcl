# Supply network of the ir solver

# Run the ir check's own script, and after its analysis write the network
# that the solver built. write_pg_spice stops with map::at on a solver that
# has not analysed the net yet, and on an instance that was given no power.
# So each instance that the script gives no power is set to 0 W before the
# analysis, which the analysis then takes as it takes no power at all (the
# current and voltage files stay the same), and the deck is written after it.
set deck $::env(PG_SPICE)
set written 0
set powered [dict create]

rename psm::set_inst_power pg_set_inst_power
proc psm::set_inst_power {inst args} {
  dict set ::powered $inst 1
  pg_set_inst_power $inst {*}$args
}

rename analyze_power_grid pg_analyze_power_grid
proc analyze_power_grid {args} {
  # Set the instances without power to 0 W
  set unset 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::powered $inst]} {
      pg_set_inst_power $inst [sta::cmd_scene] 0.0
      incr unset
    }
  }
  puts "pg_network: $unset instances had no power and are set to 0 W"

  # Analyse as the script does, then write the network
  pg_analyze_power_grid {*}$args
  set net [lindex $args [expr {[lsearch -exact $args -net] + 1}]]
  puts "pg_network: writing the network of $net to $::deck"
  write_pg_spice -net $net $::deck
  incr ::written
}

source $::env(PG_IR_SCRIPT)

# Check that exactly one network was written
if {$written != 1} {
  puts "pg_network: FAIL $::env(PG_IR_SCRIPT) analysed $written nets, not one"
  exit 1
}
puts "pg_network: wrote $deck"
