# LIMITS
# The flat clock targets, which the environment may tighten or relax to test the report.
set insertion_limit 600.0
set skew_limit 100.0
if {[info exists ::env(FLAT_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
}
if {[info exists ::env(FLAT_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
}

# CLOCK SINKS
# Every register clock pin and both clock pins of every SRAM. Clock gates are not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins {}
foreach sram $srams {
  foreach port {rclk wclk} {
    set pin [$sram find_pin $port]
    dict set sinks [get_full_name $pin] $pin
    dict set sram_pins [get_full_name $pin] 1
  }
}

# ARRIVALS
# A sink's insertion is the latest arrival of its active edge, with the late derate, less
# the edge's own time. Skew is taken over the same latest arrivals.
set falling {}
foreach clock [all_clocks] {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_name $clock],[get_full_name $pin] 1
  }
}
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set edge [expr {[dict exists $falling $clock_name,$name] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      lappend unclocked $name
      continue
    }
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    dict lappend arrivals $clock_name [list $name [expr {$late - $edge_time}] [expr {$early - $edge_time}]]
  }
}
set listing [open $out_dir/clock_sinks.rpt w]
puts $listing [format "%-8s %9s %9s  %s" clock latest earliest sink]
dict for {clock_name sinks_of_clock} $arrivals {
  foreach sink [lsort -index 1 -real -decreasing $sinks_of_clock] {
    lassign $sink name late early
    puts $listing [format "%-8s %9.1f %9.1f  %s" $clock_name $late $early $name]
  }
}
close $listing

verdict [expr {![llength $unclocked]}] [format "%s %s clock sinks: %d of %d reached by no clock%s" \
  $mode $corner [llength $unclocked] [dict size $sinks] \
  [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]]

# Groups: each slice's flops, each slice's SRAM clock pins, and the top's registers by the
# module instance that holds them.
proc sink_group {name} {
  upvar #0 sram_pins sram_pins
  if {[regexp {^(u_slice_[0-9]+)/} $name -> copy]} {
    return [expr {[dict exists $sram_pins $name] ? "$copy SRAM" : "$copy flops"}]
  }
  if {[regexp {^(.+)/[^/]+/[^/]+$} $name -> module]} {
    return "top $module"
  }
  return top
}

proc statistics {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc table_row {channel group values} {
  lassign [statistics $values] count low mean high
  puts $channel [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $low $mean $high \
    [expr {$high - $low}]]
  return $mean
}

set report [open $out_dir/clock.rpt w]
puts $report "Flat clock tree, $mode mode, $corner corner"
puts $report "Arrivals from the clock port in ps: latest, with the late derate, unless marked earliest.\n"
foreach clock_name [lsort [dict keys $arrivals]] {
  set groups {}
  set copies_seen {}
  set copy_spreads {}
  set late_values {}
  set early_values {}
  set latest {}
  set earliest {}
  foreach sink [dict get $arrivals $clock_name] {
    lassign $sink name late early
    set group [sink_group $name]
    dict lappend groups $group $late
    if {[regexp {^u_slice_[0-9]+} $group copy]} {
      dict lappend copies_seen $copy $late
    }
    lappend late_values $late
    lappend early_values $early
    if {![llength $latest] || $late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
    if {![llength $earliest] || $late < [lindex $earliest 1]} {
      set earliest [list $name $late]
    }
  }

  puts $report "Clock $clock_name"
  puts $report [format "%-44s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  set copy_means {}
  set top_means {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set mean [table_row $report $group [dict get $groups $group]]
    if {![string match u_slice_* $group]} {
      lappend top_means $mean
    }
  }
  dict for {copy values} $copies_seen {
    set mean [table_row $report "$copy flops and SRAM" $values]
    dict set copy_means $copy $mean
    dict set copy_spreads $copy [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  table_row $report "all sinks" $late_values
  table_row $report "all sinks, earliest arrival" $early_values
  puts $report "latest   [lindex $latest 0]"
  puts $report "earliest [lindex $earliest 0]\n"

  # Shares of the skew budget, for the record
  if {[dict size $copy_means]} {
    set means [dict values $copy_means]
    note [format "%s %s %s: widest slice spread %.1f ps, slice means %.1f ps apart" $mode $corner \
      $clock_name [tcl::mathfunc::max {*}[dict values $copy_spreads]] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    set centre [lindex [statistics $means] 2]
    set apart 0.0
    foreach mean $top_means {
      set apart [expr {max($apart, abs($mean - $centre))}]
    }
    note [format "%s %s %s: top groups up to %.1f ps from the slices' mean" $mode $corner $clock_name $apart]
  }

  set high [lindex $latest 1]
  set skew [expr {$high - [lindex $earliest 1]}]
  verdict [expr {$high <= $insertion_limit}] [format "%s %s %s insertion: %.1f ps, limit %.0f ps, at %s" \
    $mode $corner $clock_name $high $insertion_limit [lindex $latest 0]]
  verdict [expr {$skew <= $skew_limit}] [format "%s %s %s skew: %.1f ps over %d sinks, limit %.0f ps" \
    $mode $corner $clock_name $skew [llength $late_values] $skew_limit]
}
close $report
foreach clock_name {clk reg_clk} {
  if {![dict exists $arrivals $clock_name]} {
    error "flat clock report: no sink of $clock_name has an arrival"
  }
}
