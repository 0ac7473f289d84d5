# MONITORS ABOVE THEIR SLICES
# The plan puts each channel's monitor in the north strip above its own slice. Left free,
# global placement drew the monitors towards the middle of the die, where the threshold stage
# and the monitor read stage stand, and spread each one along the strip: in run-17 the cells
# of column 0's two monitors lay at x 61 to 271 um (slice 0 ends at x 99.4 um), and the
# squarer of g_column[0].g_channel[0], which takes slice 0's out_error unregistered, missed
# setup by 108.0 ps at placement and by 112.1 ps at sign-off (design review C4). The edge
# columns, whose monitors are drawn furthest, are held each by an inclusive region over the
# north strip above their slice and half the channel beside it (about 80 x 12 um for about
# 272 um2 of monitor cells), through global placement; other cells may share it.
# post_global_place.tcl removes the regions, so that the repairs, the clock tree and detailed
# placement see none. A region for every column made global placement diverge (GPL-0307, in
# a scratch placement from run-17's floorplan, also with a step coefficient of 1.03); the
# two edge regions converged there and placed the top at -31.8 ps with no monitor path among
# the misses.
proc thaw_lin_monitor_columns {} {
  return {0 7}
}

proc thaw_lin_monitor_column_members {block column} {
  set members {}
  set pattern "^g_column\\\\\\\[$column\\\\\\\]\\.g_channel\\\\\\\[\[01\]\\\\\\\]\\.u_monitor/"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

proc thaw_lin_monitor_columns_create {} {
  source $::env(FLOW_DIR)/thaw_lin/plan.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bottom [expr {round(($slice_y + $slice_height) * $dbu)}]
  set gap [expr {$slice_pitch - $slice_width}]
  set report {}
  foreach column [thaw_lin_monitor_columns] {
    set west [expr {[lindex $slice_x $column] - $gap / 2.0}]
    set east [expr {[lindex $slice_x $column] + $slice_width + $gap / 2.0}]
    if {$column == 0} {
      set west [lindex $slice_x 0]
    }
    if {$column == 7} {
      set east [expr {[$core xMax] / double($dbu)}]
    }
    set members [thaw_lin_monitor_column_members $block $column]
    if {[llength $members] < 1000} {
      error "monitor columns: column $column has only [llength $members] monitor cells"
    }
    set region [odb::dbRegion_create $block monitor_column_$column]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($west * $dbu)}] $bottom [expr {round($east * $dbu)}] \
      [$core yMax]
    set group [odb::dbGroup_create $region monitor_column_$column]
    foreach inst $members {
      $group addInst $inst
    }
    lappend report [format "%d: x %.1f to %.1f um, %d cells" $column $west $east [llength $members]]
  }
  puts "monitor columns: [join $report {; }]"
}

proc thaw_lin_monitor_columns_release {} {
  set block [ord::get_db_block]
  set report {}
  foreach column [thaw_lin_monitor_columns] {
    set region [$block findRegion monitor_column_$column]
    if {$region eq "NULL" || $region eq ""} {
      error "monitor columns: region of column $column not found after global placement"
    }
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr inside
        } else {
          incr outside
        }
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    lappend report "$column: $inside in, $outside out"
  }
  puts "monitor columns after global placement: [join $report {; }]"
}
