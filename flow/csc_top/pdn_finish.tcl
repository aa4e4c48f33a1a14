# Grid out of the notch
# pdngen lays its straps over the whole core and ignores the notch's obstructions, so straps that
# reach into the notch are cut back to its edge and the vias inside it go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round($::env(CSC_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
        continue
      }
      if {![$box isVia]} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        if {[$box getDX] > [$box getDY] && [$box xMin] < $notch_x} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] $notch_x [$box yMax] $shape
        } elseif {[$box getDX] <= [$box getDY] && [$box yMin] < $notch_y} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $notch_y $shape
        }
      }
      odb::dbSBox_destroy $box
    }
  }
}

# Supply taps: three a rail on the west edge and three on the south edge, on TopMetal2
# West taps sit on the ends of the wide straps nearest a sixth, a half and five sixths of the lower leg.
# South taps sit on the south bus at a sixth, a half and five sixths of the die's width.
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {round(20.0 * $dbu)}]
set lower_leg [expr {round($::env(CSC_LOWER_LEG) * $dbu)}]
set wide [expr {round(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] == [$die xMin] && [$box getDY] >= $wide} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  # pdngen leaves a pin on every strap end at the die's edge: only the taps stay.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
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
    set x [expr {480 * round($fraction * [$die dx] / 480.0)}]
    odb::dbBox_create $pin $layer $x [lindex $bus 0] [expr {$x + $tap_length}] [lindex $bus 1]
  }
}
