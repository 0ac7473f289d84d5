# CHANNELS
# The channels between slices carry wires only. The slice pitch is rounded up to the 1.728 um
# step, so a channel can be wider than the two 3 um row halos beside it, and tapcell then leaves
# a sliver of rows in it, with end caps. The sliver rows and their cells are removed.
source $::env(FLOW_DIR)/thaw_lin/plan.tcl
set block [ord::get_db_block]

set channels {}
foreach index {0 1 2 3 4 5 6} {
  lappend channels [list \
    [expr {round(([lindex $slice_x $index] + $slice_width) * $dbu)}] \
    [expr {round($slice_y * $dbu)}] \
    [expr {round([lindex $slice_x [expr {$index + 1}]] * $dbu)}] \
    [expr {round(($slice_y + $slice_height) * $dbu)}]]
}

proc in_channel {box channels} {
  foreach channel $channels {
    lassign $channel lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_channel [$inst getBBox] $channels]} {
    lappend cells $inst
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}

set rows {}
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] $channels]} {
    lappend rows $row
  }
}
foreach row $rows {
  odb::dbRow_destroy $row
}
puts "Channels: [llength $rows] rows and [llength $cells] cells removed between the slices"
