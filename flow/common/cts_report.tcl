# Clock tree figures: slack by corner, register clock arrivals, macro read paths
set report [open $::env(REPORTS_DIR)/4_cts_summary.rpt w]

# Slack by corner
# Paths found by one search are freed by the next, so each slack is read before the next search.
proc csc_worst_slack {scene delay} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.3f [get_property $path slack]]
}
foreach scene {slow fast} {
  puts $report [format "%-5s worst setup slack %8s ns, worst hold slack %8s ns" $scene \
    [csc_worst_slack $scene max] [csc_worst_slack $scene min]]
}
puts $report [format "all   setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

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
