# Ink counters into the east column
# The placer splits the ink counters between the output stage in the east column and the control
# island that reads them, and the half it draws west crowds the west column beside lane 3 (1,718
# global-route overflows). Fences over the columns fail (GPL-0305), so every ink counter cell west
# of the lanes' middle moves into the east column here, its height and order kept, before the scan
# chains are stitched by location. The legalizer spreads them after repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east_edge [expr {[$die xMax] - round($::env(CSC_EAST_COLUMN) * $dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] - round(4.0 * $dbu)}]
set middle [expr {($east_edge + round($::env(CSC_WEST_COLUMN) * $dbu)) / 2}]
set top [expr {round(($::env(CSC_LOWER_LEG) - $::env(CSC_NORTH_MARGIN) - 10.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_ink_counters/* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $middle} {
    continue
  }
  set x [expr {$east_edge + round(($core_right - $east_edge) * double($x) / $middle)}]
  $inst setLocation [expr {min($x, $core_right)}] [expr {min($y, $top)}]
  incr moved
}
utl::report "Ink counter cells moved into the east column: $moved"
