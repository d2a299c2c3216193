# TAP ports on jtag_tck

# Leave half of the TCK period to the test controller
set tap_outside [at_mean_arrival jtag_tck]
set tap_budget [expr {0.5 * [get_property [get_clocks jtag_tck] period]}]

# Constrain TMS and TDI, sampled on the rising edge
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# Constrain TDO and its enable against the rising edge at which the test
# controller or the next device samples them. They change on the falling
# edge, half a period earlier, and the outside takes that half period, so
# the block's own delay from the falling edge to the pin shows as negative
# slack (signoff/pending, rows ldpc_dec:slack:output_setup/* and
# ldpc_dec_eco4:slack:output_setup/*).
set_output_delay {*}$tap_outside -max $tap_budget [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]
