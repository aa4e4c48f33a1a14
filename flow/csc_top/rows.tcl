# Rows around the lanes and west of the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows that reach into the notch end at its west edge.
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Standard-cell utilization over the rows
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
utl::report [format "Rows: %d, %.0f um2; standard-cell area %.0f um2, utilization %.1f%%" \
  [llength [$block getRows]] $row_area $cell_area [expr {100 * $cell_area / $row_area}]]
