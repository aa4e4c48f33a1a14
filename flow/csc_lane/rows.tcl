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

source $::env(CSC_FLOW_DIR)/common/row_utilization.tcl
