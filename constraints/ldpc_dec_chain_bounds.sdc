# Scan chain paths between TCK and the core clocks

# The chains join jtag_tck flops to clk and s_axi_aclk flops through lockup
# latches. Those paths carry data only in shift mode, where every clock runs
# at 20 MHz and the shift mode times them. In function and BIST scan_en holds
# every scan flop on D, and the timer would check the chain paths between
# TCK and core edges as close as 1 ps apart. Bound them to half of the 50 ns
# shift period. The synchronized BIST crossings keep their own, tighter
# bounds on the synchronizers' D pins.
set shift_period 50.0
foreach functional_clock {clk s_axi_aclk} {
  # Bound the chain paths from the core clock into TCK flops
  set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] \
    -from [get_clocks $functional_clock] -to [get_clocks jtag_tck]
  # Bound the chain paths from TCK flops into the core clock
  set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] \
    -from [get_clocks jtag_tck] -to [get_clocks $functional_clock]
  # Drop the hold checks of these chain paths, which shift mode times
  set_false_path -hold -from [get_clocks $functional_clock] -to [get_clocks jtag_tck]
  # Drop the hold checks of the chain paths in the other direction
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks $functional_clock]
}
