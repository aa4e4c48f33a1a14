# Cells out of the notch
# The notch has no rows, yet the placer leaves a few cells of the long runs between the east column
# and the control island in it, and repair puts buffers on those runs. Each cell that reaches into the
# notch or its clearance goes to the nearer edge, west into the upper leg or south into the lower leg's
# north margin, so that the legalizer finds it a row within its reach.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(CSC_NOTCH_CLEARANCE) * $dbu)}]
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu) - $clearance}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu) - $clearance}]
set margin [expr {round(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
    continue
  }
  if {$x - $notch_x < $y - $notch_y} {
    $inst setLocation [expr {$notch_x - $margin - [$box getDX]}] $y
  } else {
    $inst setLocation $x [expr {$notch_y - $margin - [$box getDY]}]
  }
  incr moved
}
utl::report "Cells moved out of the notch: $moved"
