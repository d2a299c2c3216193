# Functional mode of ldpc_dec

# Create the clocks and their margins
source constraints/ldpc_dec_clocks_func.sdc
source constraints/ldpc_dec_margins.sdc

# Hold the scan logic off. scan_mode is tied low in use, which closes the
# clock gates' test enables and selects the reset synchronizers.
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
