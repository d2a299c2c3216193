# Timing repair of the ECO on the routed design

# Repair setup, hold and the slew limit on extracted wires, route the
# changed nets and extract anew, as the routed repair of the flow does.
# Logic is not rebuilt (-skip_pin_swap), so the ECO keeps the frozen
# netlist's gates, sizes and buffers aside.
set route_args [list -or_seed $::env(OR_SEED) -droute_end_iter 64]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)] \
  -repair_args [list -skip_pin_swap] \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact] \
  -route_args $route_args
