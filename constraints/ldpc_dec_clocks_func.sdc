# Functional clocks

# Create the core clock and the AXI4-Lite clock, each on its own port. The
# chip divides s_axi_aclk from clk with rising edges aligned at the pins, so
# no clock groups are set and register crossings between the two are timed.
# The periods are exactly one and two times 6.6666 ns, because the timer finds
# no common period for 6.6667 and 13.3333 and then checks some crossings
# against edges 0.1 ps apart.
create_clock -name clk -period 6.6666 [get_ports clk]
create_clock -name s_axi_aclk -period 13.3332 [get_ports s_axi_aclk]

# Create the TAP clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
