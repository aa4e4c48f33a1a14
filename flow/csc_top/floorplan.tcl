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
