# ECO ON THE ROUTED TOP, ONE STEP A SESSION
# ECO_STEP extract  extracts ECO_ODB and writes only its parasitics (ECO_SPEF, a file in the
#                   flow's objects folder). OpenRCX
#                   rewrites the routed wires that it extracts, so no database is written in
#                   a session that extracts: on run-4's clean top, writing after an extraction
#                   took one 40 x 18 um window from 16 router markers to 44,325.
# ECO_STEP repair   reads ECO_ODB with the parasitics of ECO_SPEF at every corner and the
#                   flow's constraints, which carry the hold checks of both modes; repairs
#                   design rules, setup and hold; legalises the new and resized cells with
#                   every other cell locked; removes the wires of the nets whose pins changed
#                   and routes those nets again, keeping every other wire; writes ECO_OUT.
#                   A clean database is written through unchanged.
# ECO_STEP check    extracts ECO_ODB in the session, reads one mode's sign-off constraints and
#                   only reports.
source $::env(SCRIPTS_DIR)/load.tcl

set required {ECO_STEP ECO_ODB ECO_REPORT}
if {[info exists ::env(ECO_STEP)]} {
  switch -- $::env(ECO_STEP) {
    extract {lappend required ECO_SPEF}
    repair {
      lappend required ECO_SPEF ECO_SDC ECO_OUT ECO_SLEW_MARGIN ECO_CAP_MARGIN \
        ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SIGNAL_RES ECO_SIGNAL_CAP ECO_CLOCK_EARLY ECO_ROUTE_LAYERS_TCL
    }
    check {lappend required ECO_SDC}
  }
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set step $::env(ECO_STEP)
if {$step ni {extract repair check}} {
  error "ECO: unknown step $step"
}
set report_file $::env(ECO_REPORT)

# LOAD
# The flow's stages each apply the dont-use list themselves. Without it, run-5's ECO took an
# HB1xp67 delay cell as a slew buffer (210.9 ps on coef_wdata[15], -164.8 ps of setup).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# FIGURES
# Worst setup and hold slack at each corner, in ps, and the endpoints and pins that violate.
proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {kind path} {setup max hold min} {
      dict set figures ${kind}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]
    }
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures slew_pins [sta::max_slew_violation_count]
  dict set figures cap_pins [sta::max_capacitance_violation_count]
  return $figures
}

proc eco_clean {figures} {
  foreach corner $::env(CORNERS) {
    if {[dict get $figures setup_$corner] < 0 || [dict get $figures hold_$corner] < 0} {
      return 0
    }
  }
  expr {[dict get $figures slew_pins] == 0 && [dict get $figures cap_pins] == 0}
}

proc eco_write {channel title figures} {
  puts $channel $title
  dict for {name value} $figures {
    if {([string match setup_* $name] || [string match hold_* $name]) &&
        ![string match *_endpoints $name]} {
      set value [format %.1f $value]
    }
    puts $channel "  $name $value"
  }
  flush $channel
}

# The constraints are read once the parasitics are in: the port budgets count from the
# register whose clock arrival lies nearest the mean, and that register is chosen from the
# delays known when the constraints are read.
proc eco_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# CLOCK TRIM
# The tree's balance pads leaves on estimated wires. Pads are cell delay, which extraction
# hardly moves, while the wire of the long branches grows, so a heavily padded leaf ends early
# once routed: in run-6 the register port's request synchroniser (411.5 ps at SS) and the core
# reset synchroniser (426.8 ps), each on a west-tap leaf behind seven pads, set the flat skew
# at 124.2 ps against a top register mean near 485 ps. A register leaf whose extracted mean
# arrival at the slow corner lies more than ECO_CLOCK_EARLY ps before the mean of all of the
# top's registers gets pads ahead of its leaf buffer, until it lies no more than ECO_CLOCK_EARLY
# ps before that mean. Padding further would not narrow the spread, which leaves inside that
# margin already set, and would only delay the leaf's launches: in run-9, round 1 padded the
# window's command leaves (61 to 64 ps early) with four pads each, to the mean, and the window's
# command then missed setup into slice 7 by 51.6 ps, 73 ps of it in those pads.
proc eco_arrival {pin} {
  set slow [lindex $::env(CORNERS) 0]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne $slow} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "ECO: no clock arrives at [get_full_name $pin] at the $slow corner"
  }
  return $latest
}

# Flops of the clock that the tree's balance trims (clk); the slices' clock pins, clock gates
# and latches are left out.
proc eco_clock_leaves {} {
  set leaves {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set source [get_cells -of_objects $driver]
    if {![regexp {^BUF} [get_property $source ref_name]]} continue
    dict lappend leaves [get_full_name $source] [eco_arrival $pin]
  }
  return $leaves
}

# Leaves to pad, each {leaf sinks mean early pads}, and the spread of the top's registers.
proc eco_clock_plan {} {
  set pad_delay 17.4 ;# the tree's balance measured 17.4 ps a pad at SS in run-5
  sta::worst_slack_cmd max
  set leaves [eco_clock_leaves]
  set all {}
  dict for {leaf times} $leaves {
    lappend all {*}$times
  }
  if {![llength $all]} {
    error "ECO: no register clock pin found at the top"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set plan {}
  dict for {leaf times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [expr {$mean - $leaf_mean}]
    if {$early <= $::env(ECO_CLOCK_EARLY)} continue
    set pads [expr {int(ceil(($early - $::env(ECO_CLOCK_EARLY)) / $pad_delay))}]
    lappend plan [list $leaf [llength $times] $leaf_mean $early $pads]
  }
  return [list $plan [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
}

proc eco_clock_trim {channel plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach entry $plan {
    lassign $entry leaf sinks leaf_mean early count
    set box [[sta::sta_to_db_inst [get_cells $leaf]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $leaf/A] \
        -location $location -buffer_name eco_clkpad -net_name eco_clkpad_net
    }
    incr added $count
    puts $channel [format "  clock leaf %s: %d sinks at %.1f ps, %.1f ps early, %d pads" \
      $leaf $sinks $leaf_mean $early $count]
  }
  lassign [eco_clock_plan] left low mean high
  puts $channel [format "clock trim: %d pads; top registers now %.1f to %.1f ps at SS (mean %.1f),\
    %d leaves still early" $added $low $high $mean [llength $left]]
  flush $channel
}

# CAPTURE SKEW
# A register leaf whose flops miss setup at their inputs is padded, when the paths that those
# flops launch and the hold checks at their inputs can give up the pads' delay, and when the
# leaf stays before the latest of the top's registers (so the spread does not grow). Only
# leaves that drive nothing but flops, and the tree builder's dummy loads, are taken: in
# run-15, the leaves of u_csr_access/rdata_clk that held the worst setup misses (-60.0 ps on
# core_rdata[26]) each carried a dummy inverter and were passed over. In run-9 the threshold register's broadcast
# reached the monitors' converged flags 23.9 ps late at SS, on leaves 67 ps before the
# threshold's own. A pad is counted at 17.4 ps for what it gains (the tree's balance's figure)
# and at the most that run-9's sign-off showed for what it costs: 19.7 ps at SS and 11.2 ps at
# FF, taken as 20 ps and 12 ps. The margins are the repair's.
set eco_pad_cost {slow 20.0 fast 12.0}

# A dummy load of the tree builder: a buffer or inverter whose output drives nothing.
proc eco_is_dummy_load {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
    return 0
  }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      return 0
    }
  }
  return 1
}

# Worst slack in ps over pins, from the property that the timer keeps (worst of all corners).
proc eco_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      error "ECO: no $property at [get_full_name $pin]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ECO: no pin for $property"
  }
  return $worst
}

# Worst hold slack in ps over pins at one corner; pins that no hold check reaches are skipped.
proc eco_hold_slack {pins corner} {
  set worst ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} continue
        set slack [expr {[$path slack] * 1e12}]
        if {$slack < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
      set paths [$vertex path_iterator fall min]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} continue
        set slack [expr {[$path slack] * 1e12}]
        if {$slack < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
    }
  }
  return $worst
}

proc eco_capture_skew {channel} {
  set pad_delay 17.4
  set max_pads 3
  sta::worst_slack_cmd max
  set leaves [eco_clock_leaves]
  set high ""
  dict for {leaf times} $leaves {
    foreach time $times {
      if {$high eq "" || $time > $high} {
        set high $time
      }
    }
  }
  set added 0
  dict for {leaf times} $leaves {
    set net [get_nets -of_objects [get_pins $leaf/Y]]
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![eco_is_dummy_load $load]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != [llength $times]} continue
    set data {}
    set outputs {}
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_full_name $pin] ne [get_full_name $load]} {
          lappend data $pin
        }
      }
      lappend outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
    set capture [eco_pin_slack $data slack_max]
    if {$capture >= 0} continue
    set launch [eco_pin_slack $outputs slack_max]
    set latest [tcl::mathfunc::max {*}$times]
    set slow_cost [dict get $::eco_pad_cost slow]
    set need [expr {int(ceil(-$capture / $pad_delay))}]
    set room_launch [expr {int(floor(($launch - $::env(ECO_SETUP_MARGIN)) / $slow_cost))}]
    set room_spread [expr {int(floor(($high - $latest) / $slow_cost))}]
    set count [tcl::mathfunc::min $need $room_launch $room_spread $max_pads]
    # Hold: each input's hold slack at each corner, less the pads' cost there, is kept at the
    # margin, or else the hold repair must add the shortfall to that input's path. The repair
    # may, if the input's setup slack, plus the pads' gain, covers twice the shortfall (a
    # delay added for hold at FF costs nearly twice as much at SS).
    set slacks {}
    foreach pin $data {
      set setup [eco_pin_slack [list $pin] slack_max]
      foreach corner $::env(CORNERS) {
        set hold [eco_hold_slack [list $pin] $corner]
        if {$hold ne ""} {
          lappend slacks [list $setup $corner $hold]
        }
      }
    }
    set worst_hold {}
    foreach entry $slacks {
      lassign $entry setup corner hold
      if {![dict exists $worst_hold $corner] || $hold < [dict get $worst_hold $corner]} {
        dict set worst_hold $corner $hold
      }
    }
    for {} {$count > 0} {incr count -1} {
      set fits 1
      foreach entry $slacks {
        lassign $entry setup corner hold
        set short [expr {$::env(ECO_HOLD_MARGIN) + $count * [dict get $::eco_pad_cost $corner] - $hold}]
        if {$short > 0 &&
            $setup + $count * $pad_delay - 2 * $short < $::env(ECO_SETUP_MARGIN)} {
          set fits 0
          break
        }
      }
      if {$fits} break
    }
    set holds {}
    dict for {corner hold} $worst_hold {
      lappend holds [format "%s %.1f" $corner $hold]
    }
    set line [format "  capture leaf %s: %d sinks, setup in %.1f ps, out %.1f ps, hold in %s ps,\
      latest %.1f ps" $leaf [llength $times] $capture $launch [join $holds ", "] $latest]
    if {$count <= 0} {
      puts $channel "$line; not padded"
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells $leaf]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $leaf/A] \
        -location $location -buffer_name eco_skewpad -net_name eco_skewpad_net
    }
    incr added $count
    puts $channel "$line; $count pads"
  }
  puts $channel "capture skew: $added pads"
  flush $channel
}

set channel [open $report_file w]
puts $channel "ECO $step on $::env(ECO_ODB)"

# EXTRACT
# The platform's extraction rules, as the final report uses them; one set serves both corners.
define_process_corner -ext_model_index 0 X
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$::env(ECO_SPEF)
  puts $channel "parasitics written to [file tail $::env(ECO_SPEF)]; no database is written"
  close $channel
  exit
}

# DRIVER UPSIZING FOR SLEW
# The design rule repair below times the nets that it adds with wire load models (EST-0027:
# the extracted parasitics cover only the nets that stood when they were read), so a buffer
# that it puts beside a driver seems to mend the net, while in fact it drives the whole wire:
# in run-15's first round two BUFx4f beside u_csr_bank/_3081_ took setup from -60.0 ps to
# -144.8 ps, and the far one's input stayed at 382 ps of slew. A net whose driver can be sized
# keeps its wire and its extracted parasitics, and the timer sees the new drive at once. So
# each net with a pin over its slew limit first has its driver swapped for the smallest cell of
# the same function and threshold voltage, free to use, that brings every such pin of the net
# within the repair's margin, or failing that, for the one that gives the lowest slew. Three
# passes take up the inputs of the larger drivers. The design rule repair then sees only what
# sizing could not mend. Drivers that are ports, macros or clock cells are left alone.

# Pins over their slew limit, with their limits in ps, from the timer's report. A line that
# the parser does not know stops the session.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  if {[catch {report_check_types -max_slew -violators -digits 1} message]} {
    sta::redirect_string_end
    error $message
  }
  set report [sta::redirect_string_end]
  set violators {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set violators $pin $limit
    } elseif {[string trim $line] eq "" || [regexp {^max slew$} $line] ||
              [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
    } else {
      error "ECO: unread line in the slew report: $line"
    }
  }
  return $violators
}

# The kit's cells of the same function and threshold voltage as a cell, by name (an ASAP7 name
# is the function, x and the drive, then the library and the threshold voltage), each with
# its area, larger than the cell and free to use.
proc eco_larger_equivalents {ref} {
  if {![regexp {^(.*?)x([0-9]+f?)_ASAP7_75t_(L|SL)$} $ref -> base drive vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  set ports [lsort -unique [lmap port [get_lib_pins */$ref/*] {get_name $port}]]
  set found {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[dict exists $found $name] || ![eco_usable $cell]} continue
    if {![regexp {^(.*?)x([0-9]+f?)_ASAP7_75t_(L|SL)$} $name -> other_base other_drive other_vt] ||
        $other_base ne $base || $other_vt ne $vt} continue
    if {[lsort -unique [lmap port [get_lib_pins */$name/*] {get_name $port}]] ne $ports} continue
    set candidate_area [get_property $cell area]
    if {$candidate_area <= $area} continue
    dict set found $name $candidate_area
  }
  set candidates {}
  dict for {name candidate_area} $found {
    lappend candidates [list $candidate_area $name]
  }
  return [lsort -real -index 0 $candidates]
}

proc eco_usable {lib_cell} {
  set name [get_name $lib_cell]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc eco_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "ECO: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc eco_upsize_slew_drivers {channel} {
  set margin [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
  set resized 0
  set short 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [eco_slew_violators]
    if {![dict size $violators]} break
    # Violating load pins by driver, each with its limit.
    set drivers {}
    dict for {name limit} $violators {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set inst [get_cells -of_objects $driver]
      set cell [get_lib_cells -of_objects $inst]
      set ref [get_name $cell]
      if {[regexp {^(lin_slice|fakeram|ICG|DFF|SDF|DHL|DLL)} $ref] ||
          [string match clk* [get_name $inst]] || [string match clknet* [get_name $net]]} continue
      dict lappend drivers [get_full_name $inst] [list $pin $limit]
    }
    dict for {inst_name loads} $drivers {
      set inst [get_cells $inst_name]
      set cell [get_lib_cells -of_objects $inst]
      set ref [get_name $cell]
      set pins {}
      set target ""
      foreach load $loads {
        lassign $load pin limit
        lappend pins $pin
        set bound [expr {$limit * $margin}]
        if {$target eq "" || $bound < $target} {
          set target $bound
        }
      }
      set before [eco_worst_slew $pins]
      set candidates [eco_larger_equivalents $ref]
      set best $ref
      set best_slew $before
      foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        replace_cell $inst [lindex [get_lib_cells */$name] 0]
        set slew [eco_worst_slew $pins]
        if {$slew < $best_slew} {
          set best $name
          set best_slew $slew
        }
        if {$slew <= $target} break
      }
      if {$best ne [get_name [get_lib_cells -of_objects $inst]]} {
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
      }
      if {$best ne $ref} {
        incr resized
        if {$best_slew > $target} {
          incr short
        }
        puts $channel [format "  slew pass %d: %s %s -> %s, worst slew %.1f -> %.1f ps (target %.1f)" \
          $pass $inst_name $ref $best $before $best_slew $target]
      }
    }
  }
  # A slice input pin (limit 100 ps) at the end of a long wire stays over its limit with any
  # driver: in run-15's data, wire9384 (BUFx10) into u_slice_3/ctl_update gave 132.2 ps, and
  # 123.4 ps as a BUFx24. Such a pin gets a buffer of its own beside it, in the strip outside
  # the slice's edge, so that only a short wire is left to the pin. The long wire then ends at
  # the buffer's input, whose limit is 320 ps.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_buffers 0
  dict for {name limit} [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set inst [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $inst] name] ne "lin_slice"} continue
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      error "ECO: no database pin for $name"
    }
    set pin_box [$iterm getBBox]
    set inst_box [$db_inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set middle_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]
    set y [expr {$pin_y < $middle_y ? [$inst_box yMin] / double($dbu) - 1.0 : \
      [$inst_box yMax] / double($dbu) + 1.0}]
    set net [get_nets -of_objects $pin]
    incr pin_buffers
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] -net $net \
      -load_pins $pin -location [list $x $y] -buffer_name eco_pin_buffer_$pin_buffers \
      -net_name eco_pin_net_$pin_buffers
    puts $channel [format "  slice pin buffer: %s (%.1f ps limit) at x %.2f um, y %.2f um" $name \
      $limit $x $y]
  }
  set left [dict size [eco_slew_violators]]
  puts $channel "driver upsizing: $resized drivers resized, $short of them still short of their\
    target; $pin_buffers slice pins buffered; $left pins over their slew limit left for the\
    design rule repair"
  flush $channel
}

if {$step eq "check"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_check.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_constraints $::env(ECO_SDC)
  puts $channel "constraints [file tail $::env(ECO_SDC)]"
  eco_write $channel "figures" [eco_figures]
  close $channel
  report_checks -scenes [lindex $::env(CORNERS) 0] -path_delay max -group_path_count 5 \
    -digits 1 >> $report_file
  report_checks -scenes [lindex $::env(CORNERS) end] -path_delay min -group_path_count 5 \
    -digits 1 >> $report_file
  exit
}

# REPAIR
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(ECO_SPEF)
}
eco_constraints $::env(ECO_SDC)
puts $channel "constraints [file tail $::env(ECO_SDC)], parasitics [file tail $::env(ECO_SPEF)]"
set before [eco_figures]
eco_write $channel "before" $before
lassign [eco_clock_plan] clock_plan low mean high
puts $channel [format "clock: top registers %.1f to %.1f ps at SS (mean %.1f), %d leaves early" \
  $low $high $mean [llength $clock_plan]]

if {[eco_clean $before] && ![llength $clock_plan]} {
  puts $channel "no violation: the routed database is written through unchanged"
  close $channel
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# The repair plans its buffers with the resistance and capacitance per um that the extracted
# long buses show, not with the platform's estimate (32 ohm and 0.17 fF per um). On run-6,
# coef_wdata[33] ran 117 um from u_window to the slices in a bundle of its neighbours, at
# 56 ohm and 0.37 fF per um (0.35 fF of it coupling), and reached 529 ps at SS behind an
# INVx4; a repair that planned with the estimate left it one buffer short. Nets that meet
# their limits are not repaired, so the setting moves only the buffers of the nets that fail.
# Timing itself comes from the extracted parasitics; new nets have none until the next round.
set_wire_rc -signal -resistance $::env(ECO_SIGNAL_RES) -capacitance $::env(ECO_SIGNAL_CAP)

# Everything that stands is locked, so that only the cells that the repair adds or resizes
# move in legalisation.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The top's global route settings (layer adjustments, and the channels between slices closed on
# M3 and M5) hold for the nets that the ECO routes again. The flow sources them inside a
# procedure, and so does the ECO, whose own variables they would otherwise overwrite.
apply {{} {source $::env(ECO_ROUTE_LAYERS_TCL)}}
global_route -start_incremental
eco_clock_trim $channel $clock_plan
eco_capture_skew $channel

set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
# The design rule repair buffers a long net with the smallest buffer that meets the limits, and
# a BUFx2 beside a driver then weakens the drive into the rest of the wire, whose delay the
# repair cannot see until the next round extracts it. In run-13's first round four BUFx2
# (wire12893, wire12894, wire12906, wire12936) took u_window/win_cmd[3] to slice 7 from
# meeting setup to -69.8 ps. The design rule repair does without BUFx2 and BUFx3; the
# timing repairs after it may still use them.
set weak_buffers {}
foreach pattern {*/BUFx2_ASAP7_75t_L */BUFx2_ASAP7_75t_SL */BUFx3_ASAP7_75t_L */BUFx3_ASAP7_75t_SL} {
  set cells [get_lib_cells -quiet $pattern]
  if {![llength $cells]} {
    error "ECO: no library cell matches $pattern"
  }
  lappend weak_buffers {*}$cells
}
set_dont_use $weak_buffers
eco_upsize_slew_drivers $channel
# What sizing and the slice pins' buffers leave over its limit goes to the design rule repair,
# which then works to the limits themselves: with the ECO's 10% margin, run-15's first round
# (after upsizing, in a diagnostic session) still found 42 nets and added 71 buffers, most of
# them on nets that met their limits, each such buffer beside its driver.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
repair_design_helper
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
unset_dont_use $weak_buffers
# The setup repair rebuffers along the nets' global routes. In run-17's second round it stopped
# with RSZ-0074 (no tree from the global route of g_column[0].g_channel[0].u_monitor/_0646_),
# and so did the round's retry. A setup repair that stops is taken once more without
# buffering (sizing, swaps and cloning only); if that stops too, the round goes on to the hold
# repair. Each stop is written to the round's report.
if {[catch {repair_timing_helper -setup} message]} {
  puts $channel "setup repair stopped: [string trim $message]; taken again without buffering"
  flush $channel
  if {[catch {repair_timing_helper -setup -skip_buffering} message]} {
    puts $channel "setup repair without buffering stopped: [string trim $message]; no setup repair\
      in this round"
    flush $channel
  }
}
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 5
set_dont_use $delay_cells
eco_write $channel "after the repair (new nets without parasitics)" [eco_figures]

# ECO_PADDING (sites, 0 unless set) keeps the new and resized cells that many sites from
# their neighbours in legalisation. The flow's make sets it only to take a round again whose
# detailed route stopped: run-10's second round stopped in its third iteration with DRT-1231
# (a standing monitor flop's SI pin without an access point, beside a new hold buffer), and a
# second legalisation puts the new cells elsewhere.
set padding 0
if {[info exists ::env(ECO_PADDING)] && $::env(ECO_PADDING) ne ""} {
  set padding $::env(ECO_PADDING)
}
set unchanged {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
if {$padding > 0 && [llength $changed]} {
  foreach inst $changed {
    dpl::set_padding_inst $inst $padding $padding
  }
  puts $channel "legalisation: $padding sites of padding on [llength $changed] new or resized cells"
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires and get new guides; every
# other net keeps its wires.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]
puts $channel "repair: $added cells added; $moved cells new, resized or moved;\
  [dict size $touched] nets routed again"
flush $channel
# ECO_FAILED_LOG (set only with ECO_PADDING, by the flow's make) is the log of the attempt whose
# detailed route stopped. The nets on each pin that it names in DRT-1231 (no access point) lose
# their wires too: the pins were standing ones, whose own wires, untouched by the repair, kept
# the router from every access point beside the new cells. A line of the log that names such a
# pin and cannot be read, or a pin that this database does not hold, stops the session.
if {[info exists ::env(ECO_FAILED_LOG)] && $::env(ECO_FAILED_LOG) ne ""} {
  set failed [open $::env(ECO_FAILED_LOG) r]
  set pins 0
  while {[gets $failed line] >= 0} {
    if {![string match {*DRT-1231*} $line] || ![string match {*\[ERROR*} $line]} continue
    if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name mterm]} {
      error "ECO: unread DRT-1231 line in $::env(ECO_FAILED_LOG): $line"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: DRT-1231 names $inst_name, which the database does not hold"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL"} {
      error "ECO: DRT-1231 names pin $mterm of $inst_name, which its cell does not have"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
    incr pins
  }
  close $failed
  puts $channel "nets routed again for the failed attempt's pins without access (DRT-1231): $pins pins"
  flush $channel
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT)]_drc.rpt \
  -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after the ECO route"
}
puts $channel "router markers left: [drt::detailed_route_num_drvs]"
close $channel
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
