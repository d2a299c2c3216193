# Abstract and timing model under an empty top

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(TOP)
link_design $::env(TOP_NAME)

set corner $::env(CORNER)
set design $::env(DESIGN)
set block [ord::get_db_block]

# Report the abstract's outline and pins
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set counts [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict incr counts "[$mterm getName] shapes" [llength [$mterm getMPins]]
  } else {
    dict incr counts [string tolower [$mterm getIoType]]
  }
}
puts [format "library: %s lef %s %.2f x %.2f um (%.0f um2), origin %s, pins %s" $corner $design \
  $width $height [expr {$width * $height}] [$master getOrigin] $counts]

# Report the model's area and pins, bus bits counted and buses not
set cell [get_lib_cells */$design]
set pins [get_lib_pins -of_objects $cell]
set buses {}
foreach pin $pins {
  if {[regexp {^(.+)\[\d+\]$} [get_name $pin] -> bus]} {
    lappend buses $bus
  }
}
set counts [dict create]
foreach pin $pins {
  if {[get_name $pin] ni $buses} {
    dict incr counts [get_property $pin direction]
  }
}
puts [format "library: %s liberty %s area %.0f um2, pins %s" $corner [get_full_name $cell] \
  [get_property $cell area] $counts]

# Report the instance under the top
set instance [lindex [get_cells *] 0]
puts "library: $corner top $::env(TOP_NAME) links [get_full_name $instance] ([get_property $instance ref_name]) with [llength [get_pins -of_objects $instance]] pins"

# Show a few arcs of the model
set name [get_full_name $instance]
foreach {from to} {clk dec_valid clk llr_ready jtag_tck jtag_tdo s_axi_aclk s_axi_rvalid} {
  report_edges -from $name/$from -to $name/$to
}

# Time the outputs on clk with no output delay, so that setup slack is the
# period less the latest clock-to-output and hold slack is the earliest. The
# clock is propagated, because the timer takes the model's clock tree arcs
# off its clock-to-output on an ideal clock.
set period 6.6666
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set outputs [get_ports -filter "direction == output" {dec_* llr_ready}]
set_output_delay 0 -clock clk $outputs
set late [get_property [lindex [find_timing_paths -path_delay max -to $outputs -sort_by_slack] 0] slack]
set early [get_property [lindex [find_timing_paths -path_delay min -to $outputs -sort_by_slack] 0] slack]
puts [format "library: %s clock to output clk latest %.4f ns, earliest %.4f ns over %d outputs" \
  $corner [expr {$period - $late}] $early [llength $outputs]]
