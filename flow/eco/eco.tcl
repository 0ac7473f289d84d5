# ECO_STEP repair reads the flow's constraints, which carry the hold checks of both modes, and
# passes a clean database through unchanged. ECO_STEP check reads one mode's sign-off
# constraints and only reports.
source $::env(SCRIPTS_DIR)/load.tcl

set required {ECO_STEP ECO_ODB ECO_SDC ECO_REPORT}
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  lappend required ECO_OUT ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set step $::env(ECO_STEP)
if {$step ni {repair check}} {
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

# PARASITICS
# The platform's extraction rules, as the final report uses them, read for each corner.
define_process_corner -ext_model_index 0 X
proc eco_extract {tag} {
  set spef $::env(OBJECTS_DIR)/eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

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
    if {[string match setup_* $name] || [string match hold_* $name]} {
      if {![string match *_endpoints $name]} {
        set value [format %.1f $value]
      }
    }
    puts $channel "  $name $value"
  }
  flush $channel
}

# The constraints are read once the wires are extracted: the port budgets count from the
# register whose clock arrival lies nearest the mean, and that register is chosen from the
# delays known when the constraints are read.
set channel [open $report_file w]
puts $channel "ECO $step on $::env(ECO_ODB) with $::env(ECO_SDC)"
eco_extract before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set before [eco_figures]
eco_write $channel "before" $before

if {$step eq "check"} {
  report_checks -scenes [lindex $::env(CORNERS) 0] -path_delay max -group_path_count 5 \
    -digits 1 >> $report_file
  report_checks -scenes [lindex $::env(CORNERS) end] -path_delay min -group_path_count 5 \
    -digits 1 >> $report_file
  close $channel
  exit
}

if {[eco_clean $before]} {
  puts $channel "no violation: the routed database is written through unchanged"
  close $channel
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# REPAIR
# Everything that stands is locked, so that only the cells that the repair adds or resizes
# move in legalisation.
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_design_helper
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 5
set_dont_use $delay_cells

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires and get new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $placed]}]
puts $channel "repair: $added cells added, [dict size $touched] nets with changed pins"
flush $channel
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router takes the guides of every net from the incremental global route, and routed
# over the remaining wires of the nets that it had not touched: run-5's first ECO route had
# 899,496 markers at 80% of its first pass, most of them between a net and its own old
# wires. Every signal wire is therefore removed, and the top is routed again from its guides.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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

# The database is written before the last extraction, as the flow's final report does.
puts $channel "router markers left: [drt::detailed_route_num_drvs]"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
eco_extract after
set after [eco_figures]
eco_write $channel "after" $after
close $channel
