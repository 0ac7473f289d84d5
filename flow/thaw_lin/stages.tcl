# REGISTER STAGES HELD IN PLACE
# The top's step size stage (ctl_mu_offset, ctl_mu_slope) and threshold stage (threshold_stage)
# each have one net in from the west block and one net out to a row of loads across the die:
# the eight slices' ctl_mu pins in the south strip, and the 16 monitors in the north strip.
# Anywhere inside the loads' span the outgoing net is as long, so global placement puts such a
# stage beside its source, where it gains nothing: run-11 left the step size stage at x 32 to
# 40 um, beside the sequencer. Each stage is held, firm, through global placement (from just
# before the placement without I/Os, since the macro placer refuses a firm standard cell,
# MPL-0050) and released for legalisation afterwards (post_global_place.tcl):
# - the step size stage in the south strip, halfway between the west block's centre and slice
#   7's ctl_mu pins, so that each half of the way is about 300 um;
# - the threshold stage in the north strip, at the middle of the monitors' span, so that no
#   monitor is more than about 330 um from it;
# - the monitor read stage (u_csr_bank/mon_read_stage), which gathers the 16 monitors' results
#   for the register port, beside the threshold stage, so that neither the way from the
#   farthest monitor nor the way on to the west block runs the die's length in one cycle.

proc thaw_lin_stage_members {block pattern count what} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != $count} {
    error "$what: [llength $members] registers found, $count expected"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

proc thaw_lin_step_stage_members {block} {
  thaw_lin_stage_members $block {^ctl_mu_(offset|slope)\\\[[0-4]\\\]} 10 "step size stage"
}

proc thaw_lin_threshold_stage_members {block} {
  thaw_lin_stage_members $block {^threshold_stage\\\[([0-9]|[12][0-9]|3[01])\\\]} 32 \
    "threshold stage"
}

proc thaw_lin_read_stage_members {block} {
  thaw_lin_stage_members $block {^u_csr_bank/mon_read_stage\\\[([0-9]|[12][0-9]|3[01])\\\]} 32 \
    "monitor read stage"
}

# Places registers in columns of rows from (x, y) in um and holds them firm.
proc thaw_lin_stage_hold_at {members x y columns} {
  source $::env(FLOW_DIR)/thaw_lin/plan.tcl
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach inst $members {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {round(($x + $column * 1.62) * $dbu)}] \
      [expr {round(($y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc thaw_lin_stages_hold {} {
  source $::env(FLOW_DIR)/thaw_lin/plan.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The west block's east edge, from its region (the placement stages do not see the halo).
  set west [$block findRegion west_block]
  if {$west eq "NULL" || $west eq ""} {
    error "register stages: the west block's region is not in the database"
  }
  set west_east [expr {[[lindex [$west getBoundaries] 0] xMax] / double($dbu)}]

  set slice7 [$block findInst u_slice_7]
  set pins {}
  foreach iterm [$slice7 getITerms] {
    if {[string match ctl_mu_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $pins] != 10} {
    error "step size stage: slice 7 has [llength $pins] ctl_mu pins, 10 expected"
  }
  set pins_x [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set step_x [expr {(($core_lx + $west_east) / 2.0 + $pins_x) / 2.0}]
  set step_y [expr {$core_ly + 4 * $row_height}]
  thaw_lin_stage_hold_at [thaw_lin_step_stage_members $block] $step_x $step_y 2

  set threshold_x [expr {($west_east + $core_ux) / 2.0}]
  set threshold_y [expr {$slice_y + $slice_height + 4 * $row_height}]
  thaw_lin_stage_hold_at [thaw_lin_threshold_stage_members $block] $threshold_x $threshold_y 2
  # Its two columns start four column pitches east of the threshold stage's first.
  set read_x [expr {$threshold_x + 3 * 1.62 + 1.62}]
  thaw_lin_stage_hold_at [thaw_lin_read_stage_members $block] $read_x $threshold_y 2
  puts [format "register stages: step size stage held at x %.3f um, y %.3f um; threshold stage at\
    x %.3f um, y %.3f um; monitor read stage at x %.3f um" $step_x $step_y $threshold_x \
    $threshold_y $read_x]
}

proc thaw_lin_stages_release {} {
  set block [ord::get_db_block]
  set released 0
  set members [concat [thaw_lin_step_stage_members $block] \
    [thaw_lin_threshold_stage_members $block] [thaw_lin_read_stage_members $block]]
  foreach inst $members {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "register stages: [$inst getName] is no longer held after global placement"
    }
    $inst setPlacementStatus PLACED
    incr released
  }
  puts "register stages: $released registers released for legalisation"
}
