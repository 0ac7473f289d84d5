# PLACED TIMING
# Setup at SS and hold at FF on the placed database, with placement parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) [string map {.odb .sdc} $::env(STAGE_ODB)]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/[file rootname $::env(STAGE_ODB)]_timing.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF" \
  $::env(STAGE_ODB) $setup_wns $setup_tns $hold_wns]
puts $summary

set channel [open $report w]
puts $channel $summary
close $channel
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $report
