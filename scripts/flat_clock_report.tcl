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

# SHARES
# The split of both limits in the Thaw-LIN specification, section Clocking. The figures are
# set against them in INFO lines, and only the two limits above decide the session. The
# spare counts from the planned 600 ps, whatever limit a test sets.
set skew_shares [dict create slice 50.0 between 20.0 top 30.0]
set insertion_shares [dict create trunk 250.0 slice 300.0 spare 50.0]
set insertion_planned 600.0

# RUN AND COMMIT
set origin {}
foreach {label variable} {run FLAT_RUN commit FLAT_COMMIT} {
  set value "not given"
  if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
    set value [string trim $::env($variable)]
  }
  lappend origin "$label: $value"
}

# A figure that cannot be computed fails the session, and the report lists it at its end.
set gaps {}
proc uncomputed {text} {
  global mode corner gaps
  lappend gaps $text
  verdict 0 "$mode $corner clock report: $text"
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
    if {$pin eq "" || $pin eq "NULL"} {
      uncomputed "SRAM [get_full_name $sram] has no $port pin"
      continue
    }
    dict set sinks [get_full_name $pin] $pin
    dict set sram_pins [get_full_name $pin] 1
  }
}

# SRAM COLUMNS
# Four columns of two SRAMs in each slice, numbered west to east. The column follows the
# instance path by the same rule that the slice's macro placement uses: channel 0 half a on
# the west edge, channel 0 half b and channel 1 half a back to back in the middle, channel 1
# half b on the east edge. Table and accumulator of one half share a column.
proc column_label {copy column} {
  return [format "%s SRAM column %d (channel %d half %s)" $copy $column [expr {$column / 2}] \
    [lindex {a b} [expr {$column % 2}]]]
}

set sram_columns {}
dict for {name -} $sram_pins {
  set path [string map {\\ ""} $name]
  if {![regexp {^(u_slice_[0-7])/g_channel\[([01])\]\.u_channel/u_(?:table|acc)_([ab])/} $path -> \
      copy channel half]} {
    uncomputed "SRAM clock pin $name lies in no known slice lane, so it has no column"
    continue
  }
  dict set sram_columns $name [column_label $copy [expr {2 * $channel + ($half eq "b")}]]
}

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

# Sinks that each slice group must hold, from the netlist alone
set slice_group_sizes {}
dict for {name pin} $sinks {
  set group [sink_group $name]
  if {[string match u_slice_* $group]} {
    dict incr slice_group_sizes $group
  }
  if {[dict exists $sram_columns $name]} {
    dict incr slice_group_sizes [dict get $sram_columns $name]
  }
}
set slices_whole 1
foreach copy $copies {
  for {set column 0} {$column < 4} {incr column} {
    set label [column_label $copy $column]
    if {![dict exists $slice_group_sizes $label] || [dict get $slice_group_sizes $label] != 4} {
      uncomputed "$label holds [expr {[dict exists $slice_group_sizes $label] ? \
        [dict get $slice_group_sizes $label] : 0}] SRAM clock pins, not 4"
      set slices_whole 0
    }
  }
  if {![dict exists $slice_group_sizes "$copy flops"]} {
    uncomputed "$copy holds no register clock pin"
    set slices_whole 0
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

# SLICE CLOCK PINS
# The tool keeps no arrival at a hierarchical pin. Each slice's clk pin is bounded by the
# output of the top cell that drives it and the cell inputs that it drives inside the slice.
# The trunk's share is judged at the later bound and the slice's own at the earlier one, so
# the wire between them counts against both. Both bounds are taken on the rising edge, as at
# the flops behind them; a pin behind an inverting stage would arrive after its slice's sinks
# and fail below.
set slice_clock clk

proc rise_arrival {pin clock_name} {
  set clock [get_clocks $clock_name]
  foreach seen [get_property $pin clocks] {
    if {[get_name $seen] eq $clock_name} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return ""
      }
      return [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]
    }
  }
  return ""
}

set slice_pins {}
foreach copy $copies {
  set pin [get_pins -quiet $copy/clk]
  if {[llength $pin] != 1} {
    uncomputed "$copy has no clk pin"
    continue
  }
  # A pin left open at the top has no term, but its net inside the slice is still there.
  set term [$pin term]
  set net [expr {$term eq "NULL" ? [get_nets -quiet $copy/clk] : [$term net]}]
  if {$net eq "" || $net eq "NULL"} {
    uncomputed "$copy/clk drives no net inside the slice"
    continue
  }
  set drivers {}
  set loads {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    set in_slice [string match $copy/* [get_full_name $other]]
    if {[$other is_driver] && !$in_slice} {
      lappend drivers $other
    } elseif {[$other is_load] && $in_slice} {
      lappend loads $other
    }
  }
  $iterator finish
  if {[llength $drivers] != 1} {
    uncomputed "$copy/clk has [llength $drivers] drivers outside the slice, not 1"
    continue
  }
  if {![llength $loads]} {
    uncomputed "$copy/clk drives no cell inside the slice"
    continue
  }
  set driver [lindex $drivers 0]
  set driver_arrival [rise_arrival $driver $slice_clock]
  if {$driver_arrival eq ""} {
    uncomputed "$copy/clk: no arrival of $slice_clock at its driver [get_full_name $driver]"
    continue
  }
  set load_arrivals {}
  foreach load $loads {
    set arrival [rise_arrival $load $slice_clock]
    if {$arrival eq ""} {
      uncomputed "$copy/clk: no arrival of $slice_clock at [get_full_name $load]"
      break
    }
    lappend load_arrivals $arrival
  }
  if {[llength $load_arrivals] != [llength $loads]} {
    continue
  }
  dict set slice_pins $copy [list [get_full_name $driver] $driver_arrival \
    [tcl::mathfunc::min {*}$load_arrivals] [tcl::mathfunc::max {*}$load_arrivals] [llength $loads]]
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

# One line of the shares, in the summary and in the report
proc share {text} {
  global mode corner clock_name report
  note "$mode $corner $clock_name share: $text"
  puts $report "  $text"
}

proc against {figure planned} {
  return [format "%.0f ps planned, %s" $planned [expr {$figure <= $planned ? "within" : "over"}]]
}

set report [open $out_dir/clock.rpt w]
foreach line $origin {
  puts $report $line
}
puts $report "Flat clock tree, $mode mode, $corner corner"
puts $report "Arrivals from the clock port in ps: latest, with the late derate, unless marked earliest."
puts $report "SRAM columns are numbered west to east in the slice.\n"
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
    if {[dict exists $sram_columns $name]} {
      dict lappend groups [dict get $sram_columns $name] $late
    }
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

  # Slices left incomplete by sinks or pins without an arrival
  set sinks_complete [expr {$clock_name eq $slice_clock && $slices_whole}]
  if {$sinks_complete} {
    dict for {group size} $slice_group_sizes {
      set found [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
      if {$found != $size} {
        uncomputed "$clock_name: $group has [expr {$size - $found}] of $size sinks without an arrival"
        set sinks_complete 0
      }
    }
  }
  set pins_complete [expr {[dict size $slice_pins] == [llength $copies]}]

  puts $report "Clock $clock_name"
  puts $report [format "%-44s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  set copy_means {}
  set top_means {}
  set top_latest {}
  foreach group [lsort -dictionary [dict keys $groups]] {
    set mean [table_row $report $group [dict get $groups $group]]
    if {![string match u_slice_* $group]} {
      dict set top_means $group $mean
      set group_latest [tcl::mathfunc::max {*}[dict get $groups $group]]
      if {![llength $top_latest] || $group_latest > [lindex $top_latest 1]} {
        set top_latest [list $group $group_latest]
      }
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

  set high [lindex $latest 1]
  if {$clock_name eq $slice_clock} {
    puts $report "Slice clock pins of $clock_name, each bounded by the output of its driver and the cells"
    puts $report "that it drives inside the slice (min and max over those cells)"
    puts $report [format "%-14s %8s %6s %8s %8s %8s  %s" pin driver cells min max inside driver]
    set trunk_insertion {}
    set slice_insertion {}
    foreach copy $copies {
      if {![dict exists $slice_pins $copy]} {
        puts $report [format "%-14s %8s  %s" $copy/clk - "not computed"]
      }
    }
    dict for {copy figures} $slice_pins {
      lassign $figures driver driver_arrival low pin_arrival count
      if {![dict exists $copies_seen $copy]} {
        puts $report [format "%-14s %8.1f %6d %8.1f %8.1f %8s  %s" $copy/clk $driver_arrival $count \
          $low $pin_arrival "" $driver]
        continue
      }
      set values [dict get $copies_seen $copy]
      set own [expr {[tcl::mathfunc::max {*}$values] - $driver_arrival}]
      puts $report [format "%-14s %8.1f %6d %8.1f %8.1f %8.1f  %s" $copy/clk $driver_arrival $count \
        $low $pin_arrival $own $driver]
      if {$pin_arrival > [tcl::mathfunc::min {*}$values]} {
        uncomputed [format "%s/clk arrives at %.1f ps, after its slice's earliest sink at %.1f ps" \
          $copy $pin_arrival [tcl::mathfunc::min {*}$values]]
        set pins_complete 0
      }
      if {![llength $trunk_insertion] || $pin_arrival > [lindex $trunk_insertion 1]} {
        set trunk_insertion [list $copy/clk $pin_arrival $driver_arrival]
      }
      if {![llength $slice_insertion] || $own > [lindex $slice_insertion 1]} {
        set slice_insertion [list $copy $own]
      }
    }
    puts $report "inside: the slice's latest sink less the arrival at the pin's driver\n"
  }

  # Shares of the limits
  if {$clock_name eq $slice_clock && !$sinks_complete} {
    uncomputed "$clock_name: shares of the limits not computed, since a slice above is incomplete"
  } elseif {![dict size $top_means] && [dict size $copy_means]} {
    uncomputed "$clock_name: no top register group, so none can be set against the slices"
  } elseif {[dict size $copy_means]} {
    set means [dict values $copy_means]
    set spread_copy ""
    dict for {copy spread} $copy_spreads {
      if {$spread_copy eq "" || $spread > [dict get $copy_spreads $spread_copy]} {
        set spread_copy $copy
      }
    }
    set widest [dict get $copy_spreads $spread_copy]
    set between [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    note [format "%s %s %s: widest slice spread %.1f ps, slice means %.1f ps apart" $mode $corner \
      $clock_name $widest $between]
    set centre [lindex [statistics $means] 2]
    set apart 0.0
    set apart_group ""
    dict for {group mean} $top_means {
      if {$apart_group eq "" || abs($mean - $centre) > $apart} {
        set apart [expr {abs($mean - $centre)}]
        set apart_group $group
      }
    }
    note [format "%s %s %s: top groups up to %.1f ps from the slices' mean" $mode $corner $clock_name $apart]

    set spare [expr {$insertion_planned - $high}]
    puts $report "Shares of the limits, from the Thaw-LIN specification, section Clocking"
    share [format "skew inside one slice %.1f ps (%s), %s" $widest $spread_copy \
      [against $widest [dict get $skew_shares slice]]]
    share [format "skew between the slice means %.1f ps, %s" $between \
      [against $between [dict get $skew_shares between]]]
    share [format "top groups against the slices' mean %.1f ps (%s at %.1f ps, slices %.1f ps), %s" \
      $apart $apart_group [dict get $top_means $apart_group] $centre \
      [against $apart [dict get $skew_shares top]]]
    if {$pins_complete} {
      lassign $trunk_insertion trunk_pin trunk_figure trunk_driver
      lassign $slice_insertion slice_copy slice_figure
      share [format "insertion to the slice clock pins %.1f to %.1f ps (%s), %s" $trunk_driver \
        $trunk_figure $trunk_pin [against $trunk_figure [dict get $insertion_shares trunk]]]
      share [format "insertion inside one slice %.1f ps (%s, from its pin's driver), %s" $slice_figure \
        $slice_copy [against $slice_figure [dict get $insertion_shares slice]]]
    } else {
      uncomputed "$clock_name: trunk and slice shares not computed, since a slice clock pin\
        has no arrival"
    }
    share [format "insertion to the top groups %.1f ps (%s), no share in the plan" [lindex $top_latest 1] \
      [lindex $top_latest 0]]
    share [format "insertion spare %.1f ps under %.0f ps, %.0f ps planned, %s" $spare \
      $insertion_planned [dict get $insertion_shares spare] \
      [expr {$spare >= [dict get $insertion_shares spare] ? "kept" : "short"}]]
    puts $report ""
  }

  set skew [expr {$high - [lindex $earliest 1]}]
  verdict [expr {$high <= $insertion_limit}] [format "%s %s %s insertion: %.1f ps, limit %.0f ps, at %s" \
    $mode $corner $clock_name $high $insertion_limit [lindex $latest 0]]
  verdict [expr {$skew <= $skew_limit}] [format "%s %s %s skew: %.1f ps over %d sinks, limit %.0f ps" \
    $mode $corner $clock_name $skew [llength $late_values] $skew_limit]
}
if {[llength $gaps]} {
  puts $report "Not computed"
  foreach gap $gaps {
    puts $report "  $gap"
  }
}
close $report
foreach clock_name {clk reg_clk} {
  if {![dict exists $arrivals $clock_name]} {
    error "flat clock report: no sink of $clock_name has an arrival"
  }
}
