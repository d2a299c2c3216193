# Functional ports during scan shift

# Leave half of the shift period outside on every data port
set shift_budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# Constrain the LLR input and decoded output on clk
set core_outside [at_mean_arrival clk]
set stream_inputs [get_ports {llr_data* llr_valid llr_sof dec_ready}]
set_input_delay {*}$core_outside -max $shift_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set stream_outputs [get_ports {llr_ready dec_data* dec_valid dec_last dec_fail}]
set_output_delay {*}$core_outside -max $shift_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Constrain the AXI4-Lite ports on s_axi_aclk
set axi_outside [at_mean_arrival s_axi_aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max $shift_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max $shift_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
