# SLICE PLACEMENT
# u_slice_0 to u_slice_7 west to east, all at R0, so that every slice's clock pin sits at its
# south-edge centre above the trunk.
source $::env(FLOW_DIR)/thaw_lin/plan.tcl
set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lin_slice"} continue
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    error "slice [$inst getName] is not one of u_slice_0 to u_slice_7"
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $slice_x $index] $slice_y] \
    -orientation R0 -exact
  incr placed
}
if {$placed != 8} {
  error "expected 8 slices, found $placed"
}

# The west block's registers stay in the west block through global placement.
source $::env(FLOW_DIR)/thaw_lin/west_block.tcl
thaw_lin_west_block_create
