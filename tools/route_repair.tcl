# Timing repair on the routed design

# Repair setup, hold and the slew and capacitance limits on extracted wires,
# route the changed nets again and extract anew. The router's own repair
# takes back any round that ends worse, and repairs the antennas it causes.
# The extraction rules give nominal wires, while sign-off times the slow
# corner with 12 % more capacitance, so setup is repaired with a margin,
# and the capacitance limits with the flow's CAP_MARGIN.
# The extraction option -roughly, which would raise the late capacitance
# instead, leaves the nets unjudged and stops the repair (RCX-0612).
set route_args [list -or_seed $::env(OR_SEED) -droute_end_iter 64]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -cap_margin $::env(CAP_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $route_args
