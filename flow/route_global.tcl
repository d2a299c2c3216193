# Global routing preparation

# Time the global routes with the corners' wire values
source $::env(FLOW_DIR)/corner_rc.tcl
