source $::env(FLOW_DIR)/scan/stitch.tcl

# The west block's region ends with global placement (flow/thaw_lin/west_block.tcl).
source $::env(FLOW_DIR)/thaw_lin/west_block.tcl
thaw_lin_west_block_release

# Port and timing buffers from global placement join the supplies.
global_connect
