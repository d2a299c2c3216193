# Slew and load repair of the ECO

# Repair the slew and capacitance limits with the wider margin of the start
repair_design -slew_margin $::env(ECO_START_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
