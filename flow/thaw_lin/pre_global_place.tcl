# Before global placement without I/Os: the top's register stages are held where they serve
# (flow/thaw_lin/stages.tcl); post_global_place.tcl releases them.
source $::env(FLOW_DIR)/thaw_lin/stages.tcl
thaw_lin_stages_hold

# The edge columns' monitors are held in the north strip above their slices through global
# placement (flow/thaw_lin/monitor_columns.tcl); post_global_place.tcl removes the regions.
source $::env(FLOW_DIR)/thaw_lin/monitor_columns.tcl
thaw_lin_monitor_columns_create
