# Pins, regions and blockages after the macros

source $::env(FLOW_DIR)/place_pins.tcl
source $::env(FLOW_DIR)/west.tcl
source $::env(FLOW_DIR)/channels.tcl
source $::env(FLOW_DIR)/zones.tcl
