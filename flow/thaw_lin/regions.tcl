# REGIONS
# Each column's C1 register stays in the south strip right under its slice, and its C2
# register and monitors in the north strip right above it, so that the short paths to and
# from the slice stay within the slice's budgets and the long crossing is C0 to C1. The
# register port, sequencer, window and reset synchronisers stay in the west block. The global
# placer keeps other cells out of a region, so the column regions leave the outer part of
# each strip to C0, C3 and the clock trunk. Groups are filled after the scan swap, which
# creates every flop anew.
source $::env(FLOW_DIR)/thaw_lin/plan.tcl
set block [ord::get_db_block]

# Patterns write an instance's brackets as parentheses, which glob matching takes literally.
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ "" [ ( ] )} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name holds no instance"
  }
  puts "Region $name: $members instances"
}

set transport_height 4.32      ;# 16 rows
set monitor_height 8.1         ;# 30 rows
foreach index {0 1 2 3 4 5 6 7} {
  set west [expr {max($first_slice_x, [lindex $slice_x $index] - $channel / 2)}]
  set east [expr {min($core_ux, [lindex $slice_x $index] + $slice_width + $channel / 2)}]
  add_region south_$index [list $west [expr {$slice_y - $transport_height}] $east $slice_y] \
    [list "g_column($index).u_transport/*"]
  add_region north_$index [list $west [expr {$slice_y + $slice_height}] $east \
    [expr {$slice_y + $slice_height + $monitor_height}]] \
    [list "g_column($index).u_align/*" "g_column($index).g_channel(*).u_monitor/*"]
}
add_region west_block [list $core_lx $core_ly [expr {$first_slice_x - $channel / 2}] $core_uy] \
  {u_csr_port/* u_csr_access/* u_csr_bank/* u_sequencer/* u_window/* u_core_reset_sync/*
    u_reg_reset_sync/*}
