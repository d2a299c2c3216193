# Timing model of the routed block at one corner

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIBERTY_OUT)
puts "model: $::env(LIBERTY_OUT) at $::env(CORNER_NAME) from $::env(MODEL_SDC)"
