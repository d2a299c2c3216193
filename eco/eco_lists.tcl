# Paths under the release 1.1 margins

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_LIST_DB)
set ::clock_tree_built 1
foreach sdc $::env(ECO_LIST_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Time on sign-off's parasitics of the same layout
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Write each late end under the setup margin and each early end under the hold margin
set out $::env(ECO_LIST_OUT)
report_checks -path_delay max -corner slow -slack_max $::env(ECO_LIST_SETUP) \
  -group_path_count 100000 -endpoint_path_count 1 -fields {cap slew fanout} -digits 4 > $out.setup.rpt
report_checks -path_delay min -corner fast -slack_max $::env(ECO_LIST_HOLD) \
  -group_path_count 100000 -endpoint_path_count 1 -fields {cap slew fanout} -digits 4 > $out.hold.rpt
write_verilog $out.v
puts "eco lists: written $out.setup.rpt $out.hold.rpt"
