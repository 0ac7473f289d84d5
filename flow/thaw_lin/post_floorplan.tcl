source $::env(FLOW_DIR)/thaw_lin/pins.tcl
source $::env(FLOW_DIR)/scan/replace.tcl
