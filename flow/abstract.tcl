# SLICE ABSTRACT
# One corner a session: with several corners loaded, every timing view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner $::env(ABSTRACT_CORNER)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}

# LIBRARIES
foreach vt {L SL} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] 0]
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ABSTRACT_ODB)

# CONSTRAINTS
# The views are written from the flow's constraints without the port drivers, which
# write_timing_model would count into every arc.
# Once routed, the budgets count from the tree's mean arrival, as in the flow after the tree,
# and the arcs carry the extracted wires.
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc constraints/lin_slice.flow.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# INPUT SLEW
# The model's setup and hold checks at the input pins are scalars, taken at one input slew.
# Without a driver that slew is zero, and a slow edge at a slice pin then costs setup that the
# model does not show: in run-4, slice 7's ctl_window pin saw 525 ps at SS, and the flat run
# read its path 62 ps worse than sign-off on the model did. The setup checks are taken at
# the slew that the top must meet at every input pin, and the hold checks at a sharp edge, so
# both are bounds for any edge up to that slew. Each input pin carries that slew as its limit
# (below), so that the top's repair and sign-off hold it.
set view_input_slew 100
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition -max $view_input_slew $data_inputs
set_input_transition -min 0 $data_inputs
source flow/rc.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/lin_slice_$corner.lib
write_timing_model -library_name lin_slice_$corner -cell_name lin_slice $view

# The arcs count from the slice's ideal clock, but the model also takes the delay of the
# unbuffered clock net as a clock tree path, which the top then subtracts from every arc. At
# placement those clock tree paths are dropped, so that both levels are timed with ideal
# clocks alike. The routed view keeps them: they give the tree's insertion, which the top's
# tree balances against.
if {!$routed} {
  set channel [open $view r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set group {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group {}
    }
    if {$depth || [regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth} {
        if {[string match *clock_tree_path* [join $group]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped != 2} {
    error "abstract: expected the two clock tree paths of clk, found $dropped"
  }
  set channel [open $view w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}

# The input pins' slew limit, in the model's time unit, on every input but the clock.
set channel [open $view r]
set lines [split [read $channel] "\n"]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines "\n"]]} {
  error "abstract: $view is not in ps, the input slew limit would be misread"
}
set kept {}
set pin {}
set limited 0
foreach line $lines {
  regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{} $line -> pin
  lappend kept $line
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ne "clk"} {
    lappend kept "${indent}max_transition : $view_input_slew;"
    incr limited
  }
}
if {$limited < [llength $data_inputs]} {
  error "abstract: slew limit set on $limited pins, fewer than the [llength $data_inputs] data inputs"
}
set channel [open $view w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "Abstract: input slew limit of $view_input_slew ps on $limited pin and bus groups of $view"

# SUPPLIES
# write_timing_model writes the slice's VDD and VSS ports as signal input pins, which a timing
# tool would read as two unconnected inputs on every slice instance. They become supply pins
# (pg_pin) with the library's voltage map at the corner's nominal voltage.
set channel [open $view r]
set text [read $channel]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
  error "abstract: no nom_voltage in $view"
}
set supplies 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "\n(\\s*)pin\\(\"$net\"\\)\\s*\\{\[^\{\}\]*\\}"
  if {[regsub $pattern $text "\n\\1pg_pin(\"$net\") \{\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1\}" text] != 1} {
    error "abstract: $view has no signal pin $net to turn into a supply pin"
  }
  incr supplies
}
regsub {\n(\s*)nom_voltage\s*:\s*[0-9.]+\s*;} $text \
  "&\n\\1voltage_map(VDD, $voltage);\n\\1voltage_map(VSS, 0.0);" text
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "Abstract: VDD and VSS written as supply pins of $view at $voltage V"

# LEF
# Every layer that the slice uses is blocked over the whole slice, except the M6 bundles that
# it keeps free for the top's wires. It is written once, with the slow view.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef $::env(ABSTRACT_DIR)/lin_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set bundles {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bundles [list [$box yMin] [$box yMax]]
    }
  }
  set bundles [lsort -integer -index 0 $bundles]
  set die [$block getDieArea]

  # The bundles' reservation in the slice keeps its own M6 wires a wide-metal spacing away.
  # The blocked rectangles stop 0.056 um short of each bundle, so that the top's wires on the
  # bundle's edge tracks keep their spacing to the obstruction too.
  set margin [expr {round(0.056 * $dbu)}]
  set blocked_rects {}
  set bottom [$die yMin]
  foreach bundle $bundles {
    lassign $bundle low high
    lappend blocked_rects [list $bottom [expr {$low - $margin}]]
    set bottom [expr {$high + $margin}]
  }
  lappend blocked_rects [list $bottom [$die yMax]]
  set obstruction_rects {}
  foreach rect $blocked_rects {
    lassign $rect low high
    lappend obstruction_rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
  }

  set channel [open $lef r]
  set lines [split [read $channel] "\n"]
  close $channel
  set rewritten {}
  set in_obstruction 0
  set in_m6 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set in_m6 [expr {$layer eq "M6"}]
      lappend rewritten $line
      if {$in_m6} {
        lappend rewritten {*}$obstruction_rects
        set replaced 1
      }
      continue
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set in_m6 0
    }
    if {$in_m6 && [regexp {^\s*RECT} $line]} {
      continue
    }
    lappend rewritten $line
  }
  if {!$replaced || ![llength $bundles]} {
    error "abstract: no M6 obstruction or no reserved bundle to keep free"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "Abstract: [llength $bundles] M6 bundles kept free in $lef"
}
