# Implementation constraints of ldpc_dec

# Create the functional clocks and their margins
source constraints/ldpc_dec_clocks_func.sdc
source constraints/ldpc_dec_margins.sdc

# Hold scan_mode low, as in functional operation. It only changes between
# test sessions, and its own paths (the clock gates' test enables and the
# reset bypass) are static in shift mode, where they are timed at 20 MHz.
set_case_analysis 0 [get_ports scan_mode]

# Set drivers and loads before the port budgets
source constraints/ldpc_dec_boundary.sdc

# Constrain the ports
source /opt/signoff/sdc.tcl
source constraints/ldpc_dec_stream.sdc
source constraints/ldpc_dec_axi.sdc
source constraints/ldpc_dec_tap.sdc
source constraints/ldpc_dec_scan.sdc

# Bound scan_en to half of the 50 ns shift period instead of timing it
# against the 150 MHz clock. It changes between shift and capture only at the
# shift rate. It stays free of case analysis, so that placement and repair
# still see the chain paths and fix their hold.
set shift_period 50.0
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from [get_ports scan_en]
# Drop the hold check of scan_en, which the tester holds steady around each capture
set_false_path -hold -from [get_ports scan_en]

# Bound the chain paths between TCK and the other clocks to half of the
# shift period as well. In function these clocks meet only through the
# synchronized crossings, whose own bounds take precedence. The chains join
# them through lockup latches, and only in shift mode, where every clock runs
# at 20 MHz. At 150 MHz the two periods have no common edge in reach.
foreach functional_clock {clk s_axi_aclk} {
  set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] \
    -from [get_clocks $functional_clock] -to [get_clocks jtag_tck]
  set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] \
    -from [get_clocks jtag_tck] -to [get_clocks $functional_clock]
  # Drop the hold checks of these chain paths, which the lockup latches hold
  # and the shift mode checks
  set_false_path -hold -from [get_clocks $functional_clock] -to [get_clocks jtag_tck]
  set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks $functional_clock]
}

# Bound the asynchronous inputs and crossings
source constraints/ldpc_dec_resets.sdc
source constraints/ldpc_dec_tck_crossings.sdc

