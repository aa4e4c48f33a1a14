# Clock tree figures: slack by corner, register clock arrivals, macro read paths
source $::env(CSC_FLOW_DIR)/common/slack_summary.tcl
set report [open $::env(REPORTS_DIR)/4_cts_summary.rpt w]

csc_slack_summary $report

# Register clock arrivals, each pin's mean of early and late, by clock and corner
puts $report "\nRegister clock arrivals (ns): minimum, mean, maximum, registers"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    puts $report [format "%-8s %-5s %6.3f %6.3f %6.3f %6d" $clock $corner [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
close $report

# Worst path through each macro's read data, clocks expanded, and the worst paths overall
set macros [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
foreach macro $macros {
  report_checks -scenes slow -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] \
    -format full_clock_expanded >> $::env(REPORTS_DIR)/4_cts_summary.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/4_cts_summary.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/4_cts_summary.rpt
