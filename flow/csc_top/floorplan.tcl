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

# Channels and margins of the lower leg
# Soft blockages keep global placement out of the channels and margins between the columns, so the
# top's logic stays in the columns and the control island while tree and repair buffers may still
# stand there. Left free, the placer drew the ink counters toward the control island into the west
# end of the channel between lanes 2 and 3, whose few tracks then overflowed. Fences over the columns
# failed instead: the placer counted 993,000 um2 of fixed area into each 357,000 um2 column and
# diverged (GPL-0305).
set core [$block getCoreArea]
set west_edge [expr {round($::env(CSC_WEST_COLUMN) * $dbu)}]
set east_edge [expr {[$die xMax] - round($::env(CSC_EAST_COLUMN) * $dbu)}]
set lane_height [expr {round($::env(CSC_LANE_HEIGHT) * $dbu)}]
set channel [expr {round($::env(CSC_CHANNEL) * $dbu)}]
set bottom [$core yMin]
for {set lane 0} {$lane <= 4} {incr lane} {
  set top [expr {$lane < 4 ? round($::env(CSC_SOUTH_MARGIN) * $dbu) + $lane * ($lane_height + $channel) : $notch_y}]
  if {$top > $bottom} {
    set blockage [odb::dbBlockage_create $block $west_edge $bottom $east_edge $top]
    $blockage setSoft
  }
  set bottom [expr {$top + $lane_height}]
}
