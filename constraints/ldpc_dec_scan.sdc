# Scan chain ports on clk

# Leave half of the clk period outside, which covers the shift budget and is
# tighter than the functional one
set scan_outside [at_mean_arrival clk]
set scan_budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# Constrain the chain inputs and outputs
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out*}]
