source $::env(FLOW_DIR)/lin_slice/pins.tcl
source $::env(FLOW_DIR)/scan/replace.tcl
