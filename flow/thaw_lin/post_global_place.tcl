source $::env(FLOW_DIR)/scan/stitch.tcl

# The west block's region and the register stages' hold end with global placement
# (flow/thaw_lin/west_block.tcl, flow/thaw_lin/stages.tcl).
source $::env(FLOW_DIR)/thaw_lin/west_block.tcl
thaw_lin_west_block_release
source $::env(FLOW_DIR)/thaw_lin/stages.tcl
thaw_lin_stages_release

# Port and timing buffers from global placement join the supplies.
global_connect
