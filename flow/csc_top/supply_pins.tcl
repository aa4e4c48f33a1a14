# Supply taps: three a rail on the west edge and three on the south edge, on TopMetal2
# West taps sit on the ends of the straps nearest a sixth, a half and five sixths of the lower leg.
# South taps sit on the south bus at a sixth, a half and five sixths of the die's width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {round(20.0 * $dbu)}]
set lower_leg [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] == [$die xMin]} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM

  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {$fraction * $lower_leg}]
    set best [lindex $straps 0]
    foreach strap $straps {
      if {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $target)} {
        set best $strap
      }
    }
    odb::dbBox_create $pin $layer [$die xMin] [lindex $best 0] [expr {[$die xMin] + $tap_length}] [lindex $best 1]
  }

  set bus [lindex $straps 0]
  foreach fraction {0.1667 0.5 0.8333} {
    set x [expr {round($fraction * [$die dx])}]
    odb::dbBox_create $pin $layer $x [lindex $bus 0] [expr {$x + $tap_length}] [lindex $bus 1]
  }
}
