# STEP
foreach name {BUDGET_STEP BUDGET_ODB BUDGET_SPEF BUDGET_CLOCK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slice budgets: $name is not set"
  }
}
set step $::env(BUDGET_STEP)
if {$step ni {slice top}} {
  error "slice budgets: unknown step $step"
}

# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUDGET_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUDGET_SPEF)
}

# The constraints are read once the parasitics are in, so that the port budgets count from
# the register nearest the extracted mean clock arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc slow_clock_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "slice budgets: no propagated clk arrives at [get_full_name $pin] at SS"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# SLICE REFERENCE
# The slice step runs on the routed slice. Its port delays count from the reference register's
# late clock arrival in every setup check, inputs and outputs alike, and that register and
# arrival are written to BUDGET_CLOCK for the top step.
if {$step eq "slice"} {
  set reference [lindex [at_mean_arrival clk] end]
  if {![sta::is_object $reference]} {
    error "slice budgets: the slice's constraints name no reference register for clk"
  }
  file mkdir [file dirname $::env(BUDGET_CLOCK)]
  set channel [open $::env(BUDGET_CLOCK) w]
  puts $channel [list pin [get_full_name $reference] latency [slow_clock_arrival $reference max]]
  close $channel
  puts "slice budgets: [exec cat $::env(BUDGET_CLOCK)]"
  exit
}

if {![file exists $::env(BUDGET_CLOCK)]} {
  error "slice budgets: $::env(BUDGET_CLOCK) is missing; the slice step writes it"
}
set channel [open $::env(BUDGET_CLOCK) r]
set reference [read $channel]
close $channel
set latency [dict get $reference latency]

# SLICE VIEW
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
  error "slice budgets: [llength $slices] slice instances, not 8"
}
foreach slice $slices {
  if {[get_property $slice is_hierarchical] || [get_property $slice ref_name] ne "lin_slice"} {
    error "slice budgets: [get_full_name $slice] is not an instance of the slice's Liberty view"
  }
}

# SLICE CONSTRAINTS
# The slice's own constraints are evaluated in an interpreter of their own, which keeps only
# the -max port delays, the setup multicycles from ports, each by its port patterns, and the
# setup uncertainty.
set reader [interp create]
$reader eval {
  set budgets {input {} output {} cycles {}}
  proc unknown {args} {}
  proc get_ports {patterns} {
    return $patterns
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  rename source tcl_source
  proc source {file} {
    if {[string match constraints/* $file]} {
      uplevel #0 [list tcl_source $file]
    }
  }
  proc record {kind arguments} {
    set at [lsearch -exact $arguments -max]
    if {$at >= 0} {
      dict lappend ::budgets $kind [list [lindex $arguments end] [lindex $arguments $at+1]]
    }
  }
  proc set_input_delay {args} {
    record input $args
  }
  proc set_output_delay {args} {
    record output $args
  }
  proc set_multicycle_path {count args} {
    if {"-setup" in $args && [lindex $args end-1] eq "-from"} {
      dict lappend ::budgets cycles [list [lindex $args end] $count]
    }
  }
  proc set_clock_uncertainty {args} {
    set at [lsearch -exact $args -setup]
    if {$at >= 0} {
      dict set ::budgets uncertainty [lindex $args $at+1]
    }
  }
}
$reader eval {tcl_source constraints/lin_slice.flow.sdc}
set slice_constraints [$reader eval {set budgets}]
interp delete $reader
if {![dict exists $slice_constraints uncertainty]} {
  error "slice budgets: the slice's constraints set no setup uncertainty"
}
set uncertainty [dict get $slice_constraints uncertainty]

# The last setting whose pattern matches the port wins, as in the SDC.
proc port_setting {entries port} {
  set found ""
  foreach entry $entries {
    lassign $entry patterns value
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

proc slice_budget {constraints kind port} {
  set budget [port_setting [dict get $constraints $kind] $port]
  if {$budget eq ""} {
    error "slice budgets: the slice's constraints give $port no $kind budget"
  }
  return $budget
}

proc slice_pins {patterns} {
  set pins {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_slice_$index/$pattern]
    }
  }
  if {![llength $pins]} {
    error "slice budgets: no slice pin matches $patterns"
  }
  return $pins
}

# REPORT
set period [get_property [get_clocks clk] period]
set report $::env(REPORTS_DIR)/slice_budgets_routed.rpt
set channel [open $report w]
puts $channel "Slice port budgets at SS on [file tail $::env(BUDGET_ODB)] with\
  [file tail $::env(BUDGET_SPEF)], propagated clocks, [file tail $::env(SDC_FILE)]"
puts $channel [format "Slice reference %s, %.1f ps after the slice's clk pin; setup uncertainty %.1f ps" \
  [dict get $reference pin] $latency $uncertainty]
puts $channel [format "%-6s %-12s %8s %8s %7s %7s  %s" "" group "clk pin" measured budget margin \
  "worst pin"]

# INPUTS
# The latest arrival at each pin after the early clock at the slice's clk pin, and less the
# reference's latency for the budget. A path that the top times over more cycles than the
# slice does has the extra periods taken off. The cycle count is read from the required time,
# in which uncertainty and reconvergence are far under half a period. Pins that the slice's
# view does not check have no logic behind them in the slice, and are listed apart.
set unchecked {}
foreach {group patterns} {
    codes {code_a* code_b*}
    reset rst_n
    sequencer ctl_*
    window {coef_valid coef_write coef_lane* coef_level*}
    window_word coef_wdata*
    scan_enable scan_en
    scan_in scan_in*} {
  set pins {}
  foreach pin [slice_pins $patterns] {
    set slice [get_name [get_cells -of_objects $pin]]
    if {"setup" in [lmap edge [get_timing_edges -from [get_pins $slice/clk] -to $pin] {$edge role}]} {
      lappend pins $pin
    } else {
      dict lappend unchecked [regsub {^u_slice_[0-7]/} [get_full_name $pin] ""] $slice
    }
  }
  if {![llength $pins]} {
    error "slice budgets: the slice's view checks no pin of $patterns"
  }
  set ends [find_timing_paths -to $pins -scenes slow -path_delay max -group_path_count [llength $pins] \
    -endpoint_path_count 1]
  set reached {}
  set worst {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    regexp {^(u_slice_[0-7])/(.+)$} $name -> slice port
    if {[get_name [$end target_clk]] ne "clk"} {
      error "slice budgets: $name is captured by [get_name [$end target_clk]], not clk"
    }
    set capture [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
    set top_cycles [expr {round([sta::time_sta_ui $capture] / $period)}]
    set slice_cycles [port_setting [dict get $slice_constraints cycles] $port]
    if {$slice_cycles eq ""} {
      set slice_cycles 1
    }
    set at_pin [expr {[sta::time_sta_ui [$end data_arrival_time]] \
      - [slow_clock_arrival [get_pins $slice/clk] min] - ($top_cycles - $slice_cycles) * $period}]
    set measured [expr {$at_pin - $latency}]
    set budget [slice_budget $slice_constraints input $port]
    set margin [expr {$budget - $measured}]
    if {![llength $worst] || $margin < [lindex $worst 3]} {
      set note ""
      if {$top_cycles != 1 || $slice_cycles != 1} {
        set note [format "  (multicycle applied: %d cycles at the top, %d in the slice)" $top_cycles \
          $slice_cycles]
      }
      set worst [list $at_pin $measured $budget $margin $name $note]
    }
    lappend reached $name
  }
  foreach pin $pins {
    if {[get_full_name $pin] ni $reached} {
      error "slice budgets: no constrained path reaches [get_full_name $pin] at SS"
    }
  }
  puts $channel [format "%-6s %-12s %8.1f %8.1f %7.1f %7.1f  %s%s" input $group {*}$worst]
}
dict for {port instances} $unchecked {
  puts $channel "input  $port is not checked in the slice's view, on [llength $instances] slices"
}

# OUTPUTS
# The latest moment that the data may leave a pin is its required time, with the capture's
# setup, uncertainty and multicycle. Its distance from the late clock at the slice's clk pin,
# one period on, is the output delay at the pin. For the budget it counts from the reference
# register instead, and the slice's own uncertainty is added back, since the slice's output
# checks take it off too: the figure is the output delay that asks of the slice exactly what
# the top asks.
sta::find_requireds
foreach {group patterns} {
    aligned {out_sample* out_valid}
    errors out_error*
    window out_window
    returned {coef_rdata* stat_ready}
    scan_out scan_out*} {
  set worst {}
  foreach pin [slice_pins $patterns] {
    set name [get_full_name $pin]
    regexp {^(u_slice_[0-7])/(.+)$} $name -> slice port
    set required {}
    foreach transition {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        # A pin that reaches no endpoint keeps an infinite required time.
        if {[regexp {^\S+ slow \S+ clk } [$path tag]] && abs([$path required]) < 1.0} {
          lappend required [sta::time_sta_ui [$path required]]
        }
      }
      $paths finish
    }
    if {![llength $required]} {
      error "slice budgets: no constrained path leaves $name at SS"
    }
    set at_pin [expr {[slow_clock_arrival [get_pins $slice/clk] max] + $period \
      - [tcl::mathfunc::min {*}$required]}]
    set measured [expr {$at_pin + $latency - $uncertainty}]
    set budget [slice_budget $slice_constraints output $port]
    set margin [expr {$budget - $measured}]
    if {![llength $worst] || $margin < [lindex $worst 3]} {
      set worst [list $at_pin $measured $budget $margin $name]
    }
  }
  puts $channel [format "%-6s %-12s %8.1f %8.1f %7.1f %7.1f  %s" output $group {*}$worst]
}
close $channel
puts [exec cat $report]
