# Crossings between jtag_tck and clk

# Only the BIST request and the BIST status (done, passed and the fail flags)
# cross between TCK and the core, each bit through a two-flop synchronizer.
# Bound each crossing to one core clock period and drop its hold check, since
# the two clocks have no fixed phase and the synchronizer absorbs the timing.
# The exceptions end on the D pins, so that the scan chain paths into the
# same flops' SCD pins stay timed.
set crossing_bound [get_property [get_clocks clk] period]

# Bound the BIST request into the first stage of its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_pins {u_sync_bist_request.first_stage*/D}]
# Drop the hold check of the BIST request crossing, which has no fixed phase
set_false_path -hold -from [get_clocks jtag_tck] -to [get_pins {u_sync_bist_request.first_stage*/D}]

# Bound the BIST status into the first stage of its synchronizer. passed
# and the fail flags are final at least four core cycles before done rises
# (ldpc_bist.sv, which asserts that they do not change in the two cycles
# before it), so with each bit bounded to one core period they reach the
# first stage ahead of done, and the TCK edge that first takes done also
# takes their final values.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_pins {u_sync_bist_status.first_stage*/D}]
# Drop the hold check of the BIST status crossing, which has no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_sync_bist_status.first_stage*/D}]
