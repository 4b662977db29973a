# STAGE TIMING
# The summary file keeps one line a stage, and global placement starts it afresh.
proc report_stage_timing {stage} {
  set report $::env(REPORTS_DIR)/timing_$stage.txt
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set channel [open $report w]
  puts $channel [format "stage %s\nsetup_wns_ns %.3f\nsetup_tns_ns %.3f\nhold_wns_ns %.3f\n" \
    $stage $setup_wns $setup_tns $hold_wns]
  close $channel
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 >> $report
  set summary [open $::env(REPORTS_DIR)/timing_summary.txt [expr {$stage eq "global_place" ? "w" : "a"}]]
  puts $summary [format "%-14s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f" \
    $stage $setup_wns $setup_tns $hold_wns]
  close $summary
  utl::info FLW 810 [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns." \
    $stage $setup_wns $setup_tns $hold_wns]
}
