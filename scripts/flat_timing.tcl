# INPUTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set platform $::env(FLAT_PLATFORM)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc constraints/thaw_lin.$mode.sdc
if {$corner ni {SS FF}} {
  error "flat timing: unknown corner $corner"
}
foreach input [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc] {
  if {![file readable $input]} {
    error "flat timing: missing input $input"
  }
}
file mkdir $out_dir

# RESULTS
set failures {}
set summary [open $out_dir/summary.txt w]
proc verdict {passed text} {
  global failures summary
  set line "[expr {$passed ? "PASS" : "FAIL"}] $text"
  puts $line
  puts $summary $line
  flush $summary
  if {!$passed} {
    lappend failures $text
  }
}

proc note {text} {
  global summary
  puts "INFO $text"
  puts $summary "INFO $text"
  flush $summary
}

# Runs a report into a string, so that every line of it can be parsed.
proc captured {args} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $args} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

proc unparsed {report line} {
  error "flat timing: cannot parse this line of $report: '$line'"
}

# LIBRARIES
# One corner a session, with the same families as the slice's views. The first library read
# sets the session's units to ps and fF, as the SDC expects.
proc liberty_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "flat timing: expected one Liberty file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
# The kit's ICG cells have a plain CLK to GCLK arc and two falling-edge arcs under conditions
# on ENA and SE. Where a constant makes one condition true (SE held at 1 in shift), OpenSTA
# disables the plain arc, so no rising edge reaches the registers behind the gate and their
# checks vanish. Run-time copies of the sequential libraries leave out the conditional clock
# arcs and keep the plain one, whose falling delay equals that of the enabled condition.
proc plain_gate_arcs {source target} {
  set input [open $source r]
  set output [open $target w]
  set in_gate 0
  set group {}
  set depth 0
  set removed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")[:space:]]+)"?\s*\)} $line -> cell]} {
      set in_gate [string match ICG* $cell]
    }
    if {$in_gate && ($depth || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line])} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth} {
        set text [join $group "\n"]
        if {[regexp {timing_type\s*:\s*combinational} $text] && [regexp {\mwhen\s*:} $text]} {
          incr removed
        } else {
          puts $output $text
        }
        set group {}
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$removed} {
    error "flat timing: no conditional clock gate arc found in $source"
  }
}

set nldm $platform/lib/NLDM
foreach vt {L SL} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [liberty_file $nldm/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]
  }
  set sequential [liberty_file $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  plain_gate_arcs $sequential $out_dir/[file tail $sequential]
  read_liberty $out_dir/[file tail $sequential]
}
read_liberty [liberty_file $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
read_liberty $nldm/fakeregfile_128x64.lib

# NETLISTS
# The slice comes from its own netlist. Its Liberty view is never read, so no copy can be
# linked as a timing model.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes thaw_lin]} {
  error "flat timing: thaw_lin does not link, a module or cell is missing (see the warnings above)"
}
if {[llength [get_lib_cells -quiet */lin_slice]]} {
  error "flat timing: a Liberty view of lin_slice is loaded"
}

# Black boxes and SRAMs
set unresolved {}
set leaf_count {}
set sram_count {}
set srams {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    lappend unresolved $name
    continue
  }
  set copy top
  regexp {^(u_slice_[0-9]+)/} $name -> copy
  dict incr leaf_count $copy
  if {[$cell name] eq "fakeregfile_128x64"} {
    dict incr sram_count $copy
    lappend srams $instance
  }
}
if {[llength $unresolved]} {
  error "flat timing: [llength $unresolved] black boxes after linking, first [lindex $unresolved 0]"
}

# Slice copies
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "lin_slice"} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort -dictionary $copies]
if {$copies ne {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}} {
  error "flat timing: expected slice copies u_slice_0 to u_slice_7, found '$copies'"
}
foreach copy $copies {
  if {![get_property [get_cells $copy] is_hierarchical]} {
    error "flat timing: $copy is not linked to the slice netlist"
  }
  if {![dict exists $sram_count $copy] || [dict get $sram_count $copy] != 8} {
    error "flat timing: $copy does not hold 8 SRAMs"
  }
  if {[dict get $leaf_count $copy] != [dict get $leaf_count u_slice_0]} {
    error "flat timing: $copy has [dict get $leaf_count $copy] cells, u_slice_0 [dict get $leaf_count u_slice_0]"
  }
}
note [format "%s %s: %d cells flat, %d in each slice copy" $mode $corner \
  [sta::network_leaf_instance_count] [dict get $leaf_count u_slice_0]]

# PARASITICS
# A pin or net that a SPEF names and the netlist lacks is only a warning to read_spef, so
# every warning stops the run. The one exception is a slice port that the top leaves open.
proc spef_read {args} {
  set messages [captured read_spef {*}$args]
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[lindex $args 0] eq "-path" && [regexp {^Warning 1655: .*, (\S+) not connected to net \S+\.$} \
        $line -> port]} {
      set pin [get_pins -quiet [lindex $args 1]/$port]
      if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
        continue
      }
    }
    error "flat timing: read_spef [lindex $args end]: $line"
  }
}

# The top's SPEF is read first. read_spef -path then joins each copy's port nets to the
# top's nets at the slice pins, where a top SPEF read last would replace the joined nets
# by its own halves.
set start [clock seconds]
spef_read $top_spef
foreach copy $copies {
  spef_read -path $copy $slice_spef
}
note [format "%s %s: parasitics of the top and %d slice copies read in %d s" $mode $corner \
  [llength $copies] [expr {[clock seconds] - $start}]]

# A driver without parasitics is allowed only where nothing loads it (an unused SRAM bit).
set report [captured report_parasitic_annotation -report_unannotated]
set channel [open $out_dir/annotation.rpt w]
puts $channel $report
close $channel
set unannotated {}
set list ""
foreach line [split $report "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set list drivers
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
    set list partial
  } elseif {[regexp {^ (\S+)$} $line -> pin_name] && $list ne ""} {
    lappend unannotated $list $pin_name
  } elseif {[regexp {^  (\S+)$} $line] && $list eq "partial"} {
  } elseif {[string trim $line] ne ""} {
    unparsed report_parasitic_annotation $line
  }
}
if {![info exists count] || ![info exists partial]} {
  error "flat timing: report_parasitic_annotation gave no counts"
}
set loaded {}
set dangling 0
foreach {list pin_name} $unannotated {
  if {$list eq "partial"} {
    lappend loaded $pin_name
    continue
  }
  set pin [sta::find_pin $pin_name]
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  set loads 0
  if {$net ne "NULL"} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads} {
    lappend loaded $pin_name
  } else {
    incr dangling
  }
}
if {[llength $loaded]} {
  error "flat timing: [llength $loaded] loaded drivers lack parasitics, first [lindex $loaded 0]"
}
note "$mode $corner: every loaded net annotated, $dangling drivers without load left out"

# CONSTRAINTS
# The top's SDC, read after the tree, names top ports and leaf pins. Its port budgets count
# from the mean clock arrival over every register that the flat design holds.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report [captured check_setup -verbose -no_clock -unconstrained_endpoints]
set unclocked 0
set unconstrained 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> count]} {
    set unclocked $count
  } elseif {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^\s+\S+$} $line] || [string trim $line] eq ""} {
  } else {
    unparsed check_setup $line
  }
}
set channel [open $out_dir/check_setup.rpt w]
puts $channel $report
close $channel

# Every register must also see its own active edge of the clock.
set edgeless {}
foreach clock [all_clocks] {
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend edgeless [get_full_name $pin]
      }
    }
  }
}
verdict [expr {$unclocked == 0 && ![llength $edgeless]}] [format \
  "%s %s clocks: %d unclocked register pins, %d without their active clock edge%s" $mode $corner \
  $unclocked [llength $edgeless] [expr {[llength $edgeless] ? ", first [lindex $edgeless 0]" : ""}]]
note "$mode $corner constraints: $unconstrained unconstrained endpoints"

# TIMING
# Setup and hold at the slow corner, hold at the fast one. The slow corner's hold check has
# its own reports (endpoints_hold.rpt, paths_hold.rpt).
set sides [dict get {SS {max min} FF {min}} $corner]
# The slack that hold must reach is 0 ps. FLAT_HOLD_TARGET_PS sets another target, for the
# negative run (tests/checks/flat_negative.sh) only.
set hold_target 0.0
if {[info exists ::env(FLAT_HOLD_TARGET_PS)]} {
  set hold_target $::env(FLAT_HOLD_TARGET_PS)
  if {![string is double -strict $hold_target]} {
    error "flat timing: FLAT_HOLD_TARGET_PS is not a number: $hold_target"
  }
}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set suffix [expr {$side eq [lindex $sides 0] ? "" : "_$check"}]

  set line [string trim [captured report_worst_slack -$side -digits 2]]
  if {![regexp "^worst slack $side (-?\[0-9.\]+)\$" $line -> worst]} {
    unparsed report_worst_slack $line
  }
  set line [string trim [captured report_tns -$side -digits 2]]
  if {![regexp "^tns $side (-?\[0-9.\]+)\$" $line -> tns]} {
    unparsed report_tns $line
  }
  set violating [sta::endpoint_violation_count $side]

  set report [captured report_checks -path_delay $side -format end -group_path_count 100 \
    -endpoint_path_count 1 -digits 2]
  set groups {}
  set group ""
  set lowest ""
  foreach line [split $report "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (\S.*)$} $line -> group]} {
      dict set groups $group ""
    } elseif {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
        $line -> endpoint required actual slack status] && $group ne ""} {
      if {[dict get $groups $group] eq "" || $slack < [dict get $groups $group]} {
        dict set groups $group $slack
      }
      if {$lowest eq "" || $slack < $lowest} {
        set lowest $slack
      }
    } elseif {[regexp {^\s*(Required|Endpoint|-+)} $line] || [string trim $line] eq ""} {
    } else {
      unparsed "report_checks -format end" $line
    }
  }
  if {$lowest eq "" || abs($lowest - $worst) > 0.011} {
    error "flat timing: the endpoint list ($lowest) disagrees with the worst slack ($worst)"
  }
  set channel [open $out_dir/endpoints$suffix.rpt w]
  puts $channel $report
  close $channel

  set channel [open $out_dir/paths$suffix.rpt w]
  puts $channel [captured report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1]
  close $channel

  dict for {group slack} $groups {
    note [format "%s %s %s group %s: worst slack %.1f ps" $mode $corner $check $group $slack]
  }
  set target [expr {$check eq "hold" ? $hold_target : 0.0}]
  verdict [expr {$worst >= $target}] [format \
    "%s %s %s: worst slack %.1f ps, TNS %.1f ps, %d violating endpoints%s" $mode $corner $check \
    $worst $tns $violating [expr {$target != 0 ? [format ", target %.1f ps" $target] : ""}]]
}

# CLOCK TREE
if {$mode eq "func"} {
  source [file join [file dirname [info script]] flat_clock_report.tcl]
}

# Status 3 tells the driver that the session ran to the end and missed a target.
close $summary
exit [expr {[llength $failures] ? 3 : 0}]
