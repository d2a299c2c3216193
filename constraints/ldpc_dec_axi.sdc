# AXI4-Lite control on s_axi_aclk

# Count the budgets from the mean clock arrival at the registers
set axi_outside [at_mean_arrival s_axi_aclk]

# Give the far control fabric 6.7 ns of the 13.333 ns period both ways
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 6.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$axi_outside -max 6.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
