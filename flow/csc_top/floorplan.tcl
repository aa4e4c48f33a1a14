# Notch of the L
# The die is the L's bounding box; the print-engine video interface owns its northeast corner, so the
# notch is closed to cells and to wires on every layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
  }
}

source $::env(CSC_FLOW_DIR)/common/scan_swap.tcl

# Control island in the upper leg
# The register file, loader, pixel-side configuration, MBIST controller and TAP are held there.
set island [odb::dbRegion_create $block control_island]
$island setRegionType INCLUSIVE
odb::dbBox_create $island [expr {[[$block getCoreArea] xMin]}] [expr {$notch_y + round(10 * $dbu)}] \
  [expr {$notch_x - round(10 * $dbu)}] [[$block getCoreArea] yMax]
set group [odb::dbGroup_create $island control_island]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_control/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::report "Control island: $members cells"

# Columns of the lower leg
# The input stage and tag decode are held in the west column and the output stage and ink counters in
# the east column. Left free, the placer drew the ink counters toward the control island into the
# west end of the channel between lanes 2 and 3, whose few tracks then overflowed.
set core [$block getCoreArea]
set lower_leg [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
set west_edge [expr {round($::env(CSC_WEST_COLUMN) * $dbu)}]
set east_edge [expr {[$die xMax] - round($::env(CSC_EAST_COLUMN) * $dbu)}]
foreach {name x_min x_max patterns} [list \
    west_column [$core xMin] $west_edge {u_input_stage/* u_tag_decode/*} \
    east_column $east_edge [$core xMax] {u_output_stage/* u_ink_counters/*}] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min [$core yMin] $x_max $lower_leg
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::report "[string map {_ " "} $name]: $members cells"
}
