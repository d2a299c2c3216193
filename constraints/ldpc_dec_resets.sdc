# Asynchronous reset inputs

# Bound rst_n and s_axi_aresetn to one period of their clocks. Both are
# asserted asynchronously and released through a reset synchronizer, so the
# port has no input delay and no hold check, only a limit on its wire to the
# synchronizer (and to every register it clears while scan_mode bypasses it).
set_max_delay -ignore_clock_latency [get_property [get_clocks clk] period] -from [get_ports rst_n]
# Drop the hold check of rst_n, which has no clock to hold against
set_false_path -hold -from [get_ports rst_n]

# Bound s_axi_aresetn like rst_n, against s_axi_aclk
set_max_delay -ignore_clock_latency [get_property [get_clocks s_axi_aclk] period] -from [get_ports s_axi_aresetn]
# Drop the hold check of s_axi_aresetn, which has no clock to hold against
set_false_path -hold -from [get_ports s_axi_aresetn]

# Bound jtag_trst_n to half the TCK period. It clears the TAP registers
# directly, as IEEE 1149.1 expects, so its release must reach all of them
# between a falling and the next rising TCK edge.
set_max_delay -ignore_clock_latency [expr {0.5 * [get_property [get_clocks jtag_tck] period]}] -from [get_ports jtag_trst_n]
# Drop the hold check of jtag_trst_n, which has no clock to hold against
set_false_path -hold -from [get_ports jtag_trst_n]
