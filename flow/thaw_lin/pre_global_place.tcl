# Before global placement without I/Os: the top's register stages are held where they serve
# (flow/thaw_lin/stages.tcl); post_global_place.tcl releases them.
source $::env(FLOW_DIR)/thaw_lin/stages.tcl
thaw_lin_stages_hold
