# SRAM keep-out: no cells from the halo below the macro row up to the north edge
# cut_rows would leave stubs beside the macros, so every row that reaches into the keep-out goes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set keepout_bottom [expr {min($keepout_bottom, [[$inst getBBox] yMin])}]
  }
}
set keepout_bottom [expr {$keepout_bottom - round($::env(CSC_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {$keepout_bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $keepout_bottom} {
    odb::dbRow_destroy $row
  }
}

# Standard-cell utilization over the rows, the core less the macros and their keep-out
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
utl::report [format "Rows: %d below y = %.2f um, %.0f um2" [llength [$block getRows]] \
  [expr {$keepout_bottom / double($dbu)}] $row_area]
utl::report [format "Standard-cell area %.0f um2, utilization %.1f%%" $cell_area [expr {100 * $cell_area / $row_area}]]
