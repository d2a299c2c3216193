# Scan shift clocks

# Create every clock port at the 20 MHz shift rate, rising edges aligned, so
# that chain segments on different clocks are timed against each other
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name s_axi_aclk -period 50.0 [get_ports s_axi_aclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
