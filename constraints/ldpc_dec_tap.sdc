# TAP ports on jtag_tck

# Leave half of the TCK period to the test controller
set tap_outside [at_mean_arrival jtag_tck]
set tap_budget [expr {0.5 * [get_property [get_clocks jtag_tck] period]}]

# Constrain TMS and TDI, sampled on the rising edge
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# State the TDO budget against the falling edge of TCK. TDO and its enable
# change on the falling edge and are sampled on the next rising edge, so a
# budget against the rising edge would leave the block no time after launch.
set_output_delay {*}$tap_outside -clock_fall -max $tap_budget [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]
