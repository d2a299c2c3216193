# Timing repair on the routed design

# Repair setup, hold and the slew and capacitance limits on extracted wires,
# route the changed nets again and extract anew. The router's own repair
# takes back any round that ends worse, and repairs the antennas it causes.
# The repair extracts with the slow corner's capacitance (ROUTED_RCX_RULES),
# as sign-off does. With the kit's nominal rules it took two pins that
# sign-off found 1 to 3 % over their capacitance limit as within it, and so
# never repaired them, and its setup slack read 0.25 to 0.43 ns better than
# sign-off's. Every net is extracted exactly.
# The extraction option -roughly, which would raise the late capacitance
# instead, leaves the nets unjudged and stops the repair (RCX-0612).
set route_args [list -or_seed $::env(OR_SEED) -droute_end_iter 64]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -cap_margin $::env(ROUTED_CAP_MARGIN)] \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact] \
  -route_args $route_args
