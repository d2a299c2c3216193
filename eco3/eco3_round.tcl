# Power recovery on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/eco_procs.tcl
source $::env(ECO3_DIR)/eco3_procs.tcl

# Load the routed design at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set report_file [open $::env(ECO_REPORT) w]

# Time the start on sign-off's extraction of release 1.2, or on the
# router's extraction of the round before
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_figures start

# Keep the clock tree as it is, and list the cells that have a smaller size
# with their slack and slew
eco_hold_clock_tree
eco3_candidates [file rootname $::env(ECO_END_DB)].candidates.tsv

# Open the routing for edits
remove_fillers
global_route -start_incremental
eco_mark_cells
set ::eco3_unrouted {}

# Make the round's edits
source $::env(ECO3_DIR)/round_$::env(ECO3_ROUND).tcl
eco_figures edited

# Legalize the resized cells alone, and route the nets that changed
eco_place_changed
eco_unroute_changed
eco3_unroute_touched
global_route -end_incremental
eco_route_clean 4

# Extract at both corners, and mend what the routed wires leave under the
# margins: a rerouted net can take a longer path than it had, and the
# edits were judged on the wires of the start
eco_extract routed
eco_figures routed
set setup_margin $::env(ECO3_SETUP_MARGIN)
set hold_margin $::env(ECO3_HOLD_MARGIN)
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
    || [sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  eco_mark_cells
  set_opt_config -keep_logic 1
  repair_design -slew_margin 20 -cap_margin 20
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
  }
  eco_place_changed
  eco_unroute_changed
  global_route -end_incremental
  eco_route_clean 4
  eco_extract mended
  eco_figures mended
}

# Fill the rows again and route round the fill
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
eco_route_clean 4

# Extract at both corners, and at the typical one for the power estimate
eco_extract end
eco_figures end
close $report_file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_END_DB)].end.typ.spef

# Save the round
eco_release_clock_tree
write_db $::env(ECO_END_DB)
write_sdc [file rootname $::env(ECO_END_DB)].sdc
write_def [file rootname $::env(ECO_END_DB)].def
