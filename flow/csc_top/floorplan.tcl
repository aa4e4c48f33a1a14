# Notch of the L
# The die is the L's bounding box; the print-engine video interface owns its northeast corner, so the
# notch and a clearance along its two edges are closed to wires on every layer. The rows stop short
# of the same band, and it takes no placement blockage, since the global placer counts every
# placement blockage into the fixed area of each fence, wherever the blockage lies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
set clearance [expr {round($::env(CSC_NOTCH_CLEARANCE) * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [expr {$notch_x - $clearance}] [expr {$notch_y - $clearance}] \
      [$die xMax] [$die yMax]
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

# East column
# The output stage and the ink counters are held in the east column, 10 um clear of the lanes'
# keep-outs and of the notch. Left free, the placer split the ink counters between the output stage
# and the control island that reads their 32-bit word, and the half drawn west crowded the channels
# and the west column beside lane 3. The output stage joins them, since the placer keeps every cell
# outside a group out of a fence. The channels and margins take no placement blockage, for the reason
# given at the notch.
set core [$block getCoreArea]
set margin [expr {round(10.0 * $dbu)}]
set east_edge [expr {[$die xMax] - round($::env(CSC_EAST_COLUMN) * $dbu)}]
set east_column [odb::dbRegion_create $block east_column]
$east_column setRegionType INCLUSIVE
odb::dbBox_create $east_column [expr {$east_edge + $margin}] [$core yMin] [$core xMax] [expr {$notch_y - $margin}]
set group [odb::dbGroup_create $east_column east_column]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_output_stage/* [$inst getName]] || [string match u_ink_counters/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::report "East column: $members cells"
