# Scan shift mode of ldpc_dec

# Create the shift clocks and their margins
source constraints/ldpc_dec_clocks_shift.sdc
source constraints/ldpc_dec_margins.sdc

# Select the scan path of every register. scan_mode opens every clock gate
# and bypasses the reset synchronizers, and scan_en selects the chains.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Set drivers and loads before the port budgets
source constraints/ldpc_dec_boundary.sdc

# Constrain the ports
source /opt/signoff/sdc.tcl
source constraints/ldpc_dec_shift_ports.sdc
source constraints/ldpc_dec_tap.sdc
source constraints/ldpc_dec_scan.sdc

# Bound the asynchronous inputs
source constraints/ldpc_dec_resets.sdc

# Bound the functional D paths of the TCK crossings as in function. scan_en
# selects SCD on every scan flop while shifting, so these paths are unused,
# but the timer still checks their hold against the aligned shift clocks.
source constraints/ldpc_dec_tck_crossings.sdc
