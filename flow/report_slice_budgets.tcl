# SLICE BUDGETS
# Measures on the placed top the paths that the slice's port budgets stand for, at SS: the
# latest arrival at each group of slice inputs, and for each group of outputs the time from
# the slice pin to the capturing register, with its setup. Clocks are ideal at both levels
# at placement, so both figures count from the clock edge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc slice_pins {patterns} {
  set pins {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_slice_$index/$pattern]
    }
  }
  if {![llength $pins]} {
    error "no slice pin matches $patterns"
  }
  return $pins
}

set report $::env(REPORTS_DIR)/slice_budgets.rpt
set channel [open $report w]

foreach {group patterns} {
    codes {code_a* code_b*}
    reset rst_n
    sequencer ctl_*
    window {coef_valid coef_write coef_lane* coef_level* coef_wdata*}
    scan_enable scan_en
    scan_in scan_in*} {
  sta::redirect_string_begin
  report_checks -to [slice_pins $patterns] -scenes slow -path_delay max -format end -digits 1
  set text [sta::redirect_string_end]
  set arrival 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^(u_slice_\S+).*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
        -> pin required actual slack]} {
      set arrival $actual
      set worst $pin
    }
  }
  puts $channel [format "input  %-12s %7.1f ps at %s" $group $arrival $worst]
}

foreach {group patterns} {
    aligned {out_sample* out_valid}
    errors out_error*
    window out_window
    returned {coef_rdata* stat_ready}
    scan_out scan_out*} {
  sta::redirect_string_begin
  report_checks -through [slice_pins $patterns] -scenes slow -path_delay max -digits 1 \
    -group_path_count 50 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set outside 0.0
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\S+\s+(u_slice_\S+) \(lin_slice\)} $line -> time pin]
        && [string match *clk $pin] == 0} {
      set pin_time $time
      set pin_name $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && [info exists pin_time]} {
      set end_time $time
    } elseif {[regexp {^\s*-([0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> setup]
        && [info exists end_time]} {
      set delay [expr {$end_time - $pin_time + $setup}]
      if {$delay > $outside} {
        set outside $delay
        set worst $pin_name
      }
      unset pin_time end_time
    }
  }
  puts $channel [format "output %-12s %7.1f ps from %s" $group $outside $worst]
}
close $channel
puts [exec cat $report]
