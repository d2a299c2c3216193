# Timing repair after placement

# Repair setup on placement wires. The margin of 0.1 ns is kept for the
# clock tree and the routes still to come.
set setup_margin 0.1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
source $::env(FLOW_DIR)/group_release.tcl
report_worst_slack -max -digits 3
report_tns -digits 3
