# Worst slacks by corner and the setup TNS, three lines at the head of a stage's summary report
# Paths found by one search are freed by the next, so each slack is read before the next search.
proc csc_worst_slack {scene delay} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.3f [get_property $path slack]]
}

proc csc_slack_summary {handle} {
  foreach scene {slow fast} {
    puts $handle [format "%-5s worst setup slack %8s ns, worst hold slack %8s ns" $scene \
      [csc_worst_slack $scene max] [csc_worst_slack $scene min]]
  }
  puts $handle [format "all   setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
