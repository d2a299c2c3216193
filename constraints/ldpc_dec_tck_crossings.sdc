# Crossings between jtag_tck and clk

# Only the BIST request, done and result cross between TCK and the core.
# Bound each crossing to one core clock period and drop its hold check, since
# the two clocks have no fixed phase and a synchronizer absorbs the timing.
set crossing_bound [get_property [get_clocks clk] period]

# Bound the BIST request into the first stage of its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_cells {*u_sync_bist_request.*}]
# Drop the hold check of the BIST request crossing, which has no fixed phase
set_false_path -hold -from [get_clocks jtag_tck] -to [get_cells {*u_sync_bist_request.*}]

# Bound the BIST done into the first stage of its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_cells {*u_sync_bist_done.*}]
# Drop the hold check of the BIST done crossing, which has no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_sync_bist_done.*}]

# Bound the BIST result into the TAP. The result is held from before done is
# set, and one core period settles it well before done passes two TCK stages.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {*bist_result*}] -to [get_clocks jtag_tck]
# Drop the hold check of the BIST result, which is held while TCK samples it
set_false_path -hold -from [get_cells {*bist_result*}] -to [get_clocks jtag_tck]
