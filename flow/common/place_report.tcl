# Placement figures: slack at the slow corner, worst paths, cell counts and utilization
source $::env(CSC_FLOW_DIR)/common/slack_summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

csc_slack_summary $report

# Worst setup paths at the slow corner
puts $report "\nWorst setup paths at the slow corner (one per endpoint)"
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Cells, with buffers and inverters counted apart
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 latches 0 clock_gates 0 ties 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
    sg13g2_inv_* { dict incr counts inverters }
    sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
    sg13g2_dl* { dict incr counts latches }
    sg13g2_*lgcp* { dict incr counts clock_gates }
    sg13g2_tie* { dict incr counts ties }
  }
}
puts $report "\nCells"
dict for {kind count} $counts {
  puts $report [format "%-12s %8d" $kind $count]
}
puts $report [format "%-12s %8d" logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts inverters]}]]

# Utilization over the rows, which end at the macro keep-outs
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts $report [format "\nStandard-cell area %.0f um2, macro area %.0f um2, row area %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $report
