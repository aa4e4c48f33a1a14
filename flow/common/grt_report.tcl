# Global-route figures: slack by corner from the routes' parasitics, worst paths, pictures
set report $::env(REPORTS_DIR)/5_1_grt_summary.rpt
set handle [open $report w]
foreach scene {slow fast} {
  set setup [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0]
  set setup [expr {$setup eq "" ? "none" : [format %.3f [get_property $setup slack]]}]
  set hold [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0]
  set hold [expr {$hold eq "" ? "none" : [format %.3f [get_property $hold slack]]}]
  puts $handle [format "%-5s worst setup slack %8s ns, worst hold slack %8s ns" $scene $setup $hold]
}
puts $handle [format "all   setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {fanout cap slew} >> $report

source $::env(CSC_FLOW_DIR)/common/images.tcl
gui::show "csc_save_images $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_grt" false
