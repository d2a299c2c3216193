# Slew and load repair of the ECO

# Repair the slew and capacitance limits with a margin, on the nets of
# ports under case analysis too (scan_mode), which sign-off judges as well
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN) -case_ports
