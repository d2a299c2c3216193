# Release 1.1 slew limit

# Limit the transition on every net to 1.0 ns
set_max_transition 1.0 [current_design]
