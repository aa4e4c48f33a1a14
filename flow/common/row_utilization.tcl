# Standard-cell utilization over the rows, which leave out the macros, their keep-outs and the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
utl::report [format "Rows: %d, %.0f um2" [llength [$block getRows]] $row_area]
utl::report [format "Standard-cell area %.0f um2, utilization %.1f%%" $cell_area [expr {100 * $cell_area / $row_area}]]
