# LLR input and decoded output on clk

# Count the budgets from the mean clock arrival at the registers
set core_outside [at_mean_arrival clk]

# Constrain the LLR input from the demodulator. dec_ready belongs to the
# output interface but is an input, and it drives the load enable of every
# dec_ port register directly, so it gets the same 3.0 ns as the LLR inputs.
set stream_inputs [get_ports {llr_data* llr_valid llr_sof dec_ready}]
set_input_delay {*}$core_outside -max 3.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# Constrain the decoded output to the deframer and the LLR ready
set stream_outputs [get_ports {llr_ready dec_data* dec_valid dec_last dec_fail}]
set_output_delay {*}$core_outside -max 2.7 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
