# Layout settings from the clock tree on

# Constraints for the hooks, which the flow no longer names after placement
export FLOW_SDC_FILE = $(DESIGN_SDC)

# Clock tree. Leaves drive 8 pins at most, the library's fanout limit. The
# SRAMs are clocked CLOCK_MACRO_LEAD early, as are the registers behind
# clock gates of at most CLOCK_GATE_SMALL registers by CLOCK_GATE_LEAD, and
# the AXI clock gets a chain of CLOCK_MATCH_BUFFERS at its root to meet the
# core clock's insertion. The clock ports of CLOCK_PORT_BUFFERED get a buffer
# at their pins.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CLOCK_MACRO_LEAD = 0.3
export CLOCK_GATE_LEAD = 0.1
export CLOCK_GATE_SMALL = 64
export CLOCK_MATCH_BUFFERS = 12
export CLOCK_MATCH_CELL = sg13g2_buf_1
export CLOCK_MATCH_TOLERANCE = 0.15
export CLOCK_PORT_BUFFERED = jtag_tck s_axi_aclk
export CLOCK_PORT_CELL = sg13g2_buf_8
export CLOCK_CHAIN_OFFSET = 40

# Timing repair from the clock tree on. Hold into the SRAMs needs a margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global routing times with the corners' wire values
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl

# Detailed routing repairs antennas and routes again up to five times, and
# timing is repaired on routes extracted at the slow corner's capacitance.
# Hold is repaired on the same wires, which are slower than the fast
# corner's, so its margin is larger than the one kept into the SRAMs.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ROUTED_HOLD_MARGIN = 0.12
export ROUTED_SETUP_MARGIN = 0.15
export ROUTED_CAP_MARGIN = 5

# Fill without decap cells, which break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
