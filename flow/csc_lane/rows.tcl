# Rows end below the SRAM keep-out
# cut_rows leaves stubs beside the macros, so every row that reaches into the keep-out goes.
set block [ord::get_db_block]
set keepout_bottom [[$block getDieArea] yMax]
foreach blockage [$block getBlockages] {
  set keepout_bottom [expr {min($keepout_bottom, [[$blockage getBBox] yMin])}]
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $keepout_bottom} {
    odb::dbRow_destroy $row
  }
}
utl::report "Rows: [llength [$block getRows]] below y = [expr {$keepout_bottom / double([$block getDbUnitsPerMicron])}] um"
