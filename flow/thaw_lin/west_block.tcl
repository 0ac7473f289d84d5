# WEST BLOCK
# The plan's west block holds the register port, the sequencer and the coefficient window.
# Left free, global placement spread the window along the north strip beside the slices'
# read-data pins, and its coefficient bus then crossed the slice row to the slices' south-edge
# inputs, through channels that have no rows for a repeater. A region over the west block
# keeps these modules there through global placement, so that the coefficient bus runs along
# the south strip and the read data along the north strip, both over rows. Only the window's
# read multiplexer stays free, to gather the slices' 512 read-data bits along the north strip.
# The register bank joins them, but for the cells that the monitors' results and flags reach
# through logic alone (the monitor read multiplexer and the read data selection) and for the
# monitor read stage, which stages.tcl holds in the north strip. Left free, the bank's write
# decode, which the read stage's select shares, was drawn along the north strip, and the CTRL
# write's path into the pending configuration crossed the die twice.
# post_global_place.tcl removes the region, so that the repairs, the clock tree and detailed
# placement see none.

proc thaw_lin_sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# The window's cells that the slices' read data reaches through logic alone: its read
# multiplexer and the staging registers' input selection.
proc thaw_lin_read_cone {block} {
  set cone [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lin_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[string match coef_rdata* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![string match u_window/* $name] || [dict exists $cone $name] || [thaw_lin_sequential $inst]} {
        continue
      }
      dict set cone $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

# The register bank's cells that the monitors' outputs reach through logic alone.
proc thaw_lin_monitor_cone {block} {
  set cone [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match g_column* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![string match u_csr_bank/* $name] || [dict exists $cone $name] || [thaw_lin_sequential $inst]} {
        continue
      }
      dict set cone $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

proc thaw_lin_west_block_members {block} {
  set cone [thaw_lin_read_cone $block]
  if {[dict size $cone] < 64} {
    error "west block: the read multiplexer has only [dict size $cone] cells"
  }
  set monitor_cone [thaw_lin_monitor_cone $block]
  if {[dict size $monitor_cone] < 32} {
    error "west block: the monitor read multiplexer has only [dict size $monitor_cone] cells"
  }
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(sequencer|csr_port|csr_access)/} $name]} {
      lappend members $inst
    } elseif {[string match u_window/* $name] && ![dict exists $cone $name]} {
      lappend members $inst
    } elseif {[string match u_csr_bank/* $name] && ![dict exists $monitor_cone $name]
              && ![regexp {^u_csr_bank/(mon_read|u_mon_read_gate)} $name]} {
      lappend members $inst
    }
  }
  return $members
}

proc thaw_lin_west_block_create {} {
  source $::env(FLOW_DIR)/thaw_lin/plan.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The rows stop MACRO_ROWS_HALO_X short of the first slice.
  set east [expr {$first_slice_x - $::env(MACRO_ROWS_HALO_X)}]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block west_block]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($east * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region west_block]
  set members [thaw_lin_west_block_members $block]
  if {[llength $members] < 100} {
    error "west block: only [llength $members] members found"
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts "west block: region x [format %.3f [expr {[$core xMin] / double($dbu)}]] to $east um,\
    [llength $members] members"
}

proc thaw_lin_west_block_release {} {
  set block [ord::get_db_block]
  set region [$block findRegion west_block]
  if {$region eq "NULL" || $region eq ""} {
    error "west block: region not found after global placement"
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
  puts "west block: $inside members inside the region after global placement, $outside outside"
  odb::dbRegion_destroy $region
}
