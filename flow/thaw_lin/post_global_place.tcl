source $::env(FLOW_DIR)/scan/stitch.tcl

# Port and timing buffers from global placement join the supplies.
global_connect
