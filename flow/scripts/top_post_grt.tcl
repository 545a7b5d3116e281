# Top timing after global routing, for the gate ahead of detailed routing

# Slew and load of the nets that the global route made long, then timing
# repair on the global route's parasitics, with M8 still in the global
# router's range. Both run twice: the hold repair's buffers crowd the band's
# west end, where sources 0 to 3 enter, and the incremental route that
# follows took some nets there round long detours. In run T3 a net of 26 um
# between placed cells got 410 um of guides, and a bank address net from a
# buffer 100 um away reached 1,026 ps of slew, so that setup went from
# -102.0 ps before the hold repair to -529.1 ps after it. The second round
# buffers those nets and repairs timing once more on the new routes.
set ::top_post_grt_dir [file dirname [info script]]
proc top_post_grt_repair {round} {
  source [file join $::top_post_grt_dir top_slew_repair.tcl]
  estimate_parasitics -global_routing
  puts "top_post_grt: round $round before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_$round.rpt
}
top_post_grt_repair 1
top_post_grt_repair 2
source [file join $::top_post_grt_dir top_slew_repair.tcl]

# Detailed routing stays at M7 (top_pre_grt.tcl). The incremental routes
# above still had M8 in range, so that M7 counts over the banks.
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
foreach {name side command} {
  setup_wns_ps max worst_slack_cmd setup_tns_ps max total_negative_slack_cmd
  hold_wns_ps min worst_slack_cmd hold_tns_ps min total_negative_slack_cmd
} {
  puts $report "$name [format %.1f [sta::time_sta_ui [sta::$command $side]]]"
}
close $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
