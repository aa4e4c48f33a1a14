# Global-route figures: slack by corner from the routes' parasitics, worst paths, pictures
source $::env(CSC_FLOW_DIR)/common/slack_summary.tcl
set report $::env(REPORTS_DIR)/5_1_grt_summary.rpt
set handle [open $report w]
csc_slack_summary $handle
close $handle
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $report
report_checks -scenes fast -path_delay min -format full_clock_expanded -fields {fanout cap slew} >> $report

source $::env(CSC_FLOW_DIR)/common/images.tcl
gui::show "csc_save_images $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_grt" false
