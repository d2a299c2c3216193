# Memory BIST mode of ldpc_dec

# Create the functional clocks. The BIST controller drives the macros' BIST
# ports at the core clock, and a TAP register, not a port, starts it, so this
# mode holds the same ports as the functional one.
source constraints/ldpc_dec_clocks_func.sdc
source constraints/ldpc_dec_margins.sdc

# Hold the scan logic off, as in functional operation
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Set drivers and loads before the port budgets
source constraints/ldpc_dec_boundary.sdc

# Constrain the ports
source /opt/signoff/sdc.tcl
source constraints/ldpc_dec_stream.sdc
source constraints/ldpc_dec_axi.sdc
source constraints/ldpc_dec_tap.sdc
source constraints/ldpc_dec_scan.sdc

# Bound the asynchronous inputs and crossings
source constraints/ldpc_dec_resets.sdc
source constraints/ldpc_dec_tck_crossings.sdc

# Bound the scan chain paths between TCK and the core clocks
source constraints/ldpc_dec_chain_bounds.sdc
