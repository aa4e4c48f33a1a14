# Rows around the lanes and clear of the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows along the notch
# A row that comes within the clearance of the notch ends a site short of it, since the kit's cells draw
# NWell and pSD up to 0.39 um past their outline. Under the notch this takes the lower leg's top row.
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
set clearance [expr {round($::env(CSC_NOTCH_CLEARANCE) * $dbu)}]
set reach [expr {round(0.48 * $dbu)}]
set end_x [expr {$notch_x - $clearance - $reach}]
set end_y [expr {$notch_y - $clearance - $reach}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $end_y || [$box xMax] <= $end_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($end_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

source $::env(CSC_FLOW_DIR)/common/row_utilization.tcl
