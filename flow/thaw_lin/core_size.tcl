# TOP SIZE
source $::env(FLOW_DIR)/thaw_lin/plan.tcl
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
puts [format "Top size: die %s, slices from x %.3f at a pitch of %.3f, y %.3f" \
  $::env(DIE_AREA) $first_slice_x $slice_pitch $slice_y]
