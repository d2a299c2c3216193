# Clock tree finishing and timing repair

# Match the AXI clock, then give the trunks their wide rule, so that the
# trunk walk sees the final root chain
source $::env(FLOW_DIR)/clock_match.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl

# Read the constraints again with the tree built. The port budgets then count
# from the registers' mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
