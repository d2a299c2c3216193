# Clock margins and derates

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set the uncertainty of every clock
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Widen the margins between clk and s_axi_aclk by 0.3 ns each way, because the
# chip may deliver s_axi_aclk up to 0.3 ns early or late against clk at the pins
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axi_aclk] -setup 0.5
set_clock_uncertainty -from [get_clocks s_axi_aclk] -to [get_clocks clk] -setup 0.5
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axi_aclk] -hold 0.35
set_clock_uncertainty -from [get_clocks s_axi_aclk] -to [get_clocks clk] -hold 0.35

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
