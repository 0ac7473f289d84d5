source $::env(FLOW_DIR)/scan/stitch.tcl

# The west block's region, the register stages' hold and the monitor columns end with global
# placement (flow/thaw_lin/west_block.tcl, stages.tcl, monitor_columns.tcl).
source $::env(FLOW_DIR)/thaw_lin/west_block.tcl
thaw_lin_west_block_release
source $::env(FLOW_DIR)/thaw_lin/stages.tcl
thaw_lin_stages_release
source $::env(FLOW_DIR)/thaw_lin/monitor_columns.tcl
thaw_lin_monitor_columns_release

# Port and timing buffers from global placement join the supplies.
global_connect
