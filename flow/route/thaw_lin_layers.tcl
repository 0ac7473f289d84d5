# GLOBAL ROUTE LAYERS
# The north strip's M6 overflowed at the platform's 25% reduction (GRT-0116, and GRT-0704 asked
# for 23%), so M6 gives up less of its capacity. Sourced ahead of global routing, and by the
# ECO stage ahead of its incremental global route.
set_global_routing_layer_adjustment M6 0.10

# CROSSINGS OF THE SLICE ROW
# 173 nets run more than 100 um north to south across the row of slices, most of them the
# coefficient bus from u_window in the north strip, which sits there beside the 512 bits of
# slice_rdata, to the slices' input pins on their south edges. The slices block M1 to M6, so
# over a slice only M7 runs north to south, and the platform's 25% reduction left it almost
# unused (831 of 608,542 units in run-5's global route). The crossings took the 6 um channels
# between slices on M3 and M5 instead (a global route of run-5's tree with the platform's
# setting: 15,746 um of their vertical guides on M3, 6,221 on M5 and 357 on M7). There no cell can stand to repeat them, and routed side by side they reached
# 56 ohm and 0.37 fF per um (coef_wdata[33] in run-6, 0.35 fF of it coupling) and 529 ps of
# slew at SS. M3 and M5 are closed in the channels over the slices' height, and M7 keeps 90%
# of its capacity: on run-5's tree the crossings then took 15,944 um on M7, 4,887 on M3 and
# 2,441 on M5, with no overflow.
set_global_routing_layer_adjustment M7 0.10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_boxes [$inst getBBox]
  }
}
if {[llength $slice_boxes] != 8} {
  error "route layers: [llength $slice_boxes] hardened blocks found, 8 expected"
}
set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
for {set index 0} {$index < 7} {incr index} {
  set west [lindex $slice_boxes $index]
  set east [lindex $slice_boxes [expr {$index + 1}]]
  set channel [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
  }
}
