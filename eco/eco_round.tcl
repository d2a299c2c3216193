# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/eco_procs.tcl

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

# Time the start on sign-off's own extraction of release 1.0, which the
# slew repair needs: the router's extraction read the slew of some long
# nets 0.3 to 0.5 ns under sign-off's
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_figures start

# Keep the clock tree as it is
eco_hold_clock_tree

# Open the routing for edits
remove_fillers
global_route -start_incremental
eco_mark_cells

# Put hold delay at the SRAM and scan data pins that meet hold with too
# little margin
eco_pin_hold $::env(ECO_PIN_HOLD_MARGIN) $::env(ECO_HOLD_CELL) hold_start

# Replace the inverter chain on the BIST halt net by a buffer tree
eco_unbuffer_net $::env(ECO_TREE_NETS)

# Buffer the new tree and the nets over the slew limit. The case analysis
# of scan_mode is lifted for this step, since sign-off judges the slew of
# its nets in every mode.
unset_case_analysis [get_ports scan_mode]
source $::env(ECO_DESIGN_TCL)
set_case_analysis 0 [get_ports scan_mode]

# Legalize the new and resized cells alone
eco_place_changed

# Route the nets whose pins changed
eco_unroute_changed
global_route -end_incremental
detailed_route {*}[eco_route_args]

# Repair setup, hold and slew on the extracted wires
source $::env(ECO_REPAIR_TCL)

# Put hold delay at the pins that the repair left short, on each corner's
# own extraction. Upsized registers shorten their scan paths, whose hold the
# repair leaves at 0.075 where the driver's other loads need their setup
# margin.
eco_extract mid
global_route -start_incremental
eco_mark_cells
eco_pin_hold $::env(ECO_PIN_HOLD_MARGIN) $::env(ECO_HOLD_CELL) hold_end
eco_place_changed
eco_unroute_changed
global_route -end_incremental
eco_route_clean 4

# Fill the rows with decoupling cells where they fit, which brings Metal1
# and Activ to the kit's density, then with fill cells, and route round them
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
eco_route_clean 4
eco_extract end
eco_figures end
close $report_file

# Save the round
eco_release_clock_tree
write_db $::env(ECO_END_DB)
write_sdc [file rootname $::env(ECO_END_DB)].sdc
