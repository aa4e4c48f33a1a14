# Grid out of the notch
# pdngen lays its straps over the whole core and ignores the notch's obstructions, so every wire that
# reaches into the notch or its clearance keeps only its parts outside, and the vias there go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(CSC_NOTCH_CLEARANCE) * $dbu)}]
set keep_x [expr {round($::env(CSC_NOTCH_X) * $dbu) - $clearance}]
set keep_y [expr {round($::env(CSC_LOWER_LEG) * $dbu) - $clearance}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $keep_x || [$box yMax] <= $keep_y} {
        continue
      }
      if {![$box isVia]} {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        if {[$box xMin] < $keep_x} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] $keep_x [$box yMax] $shape
        }
        if {[$box yMin] < $keep_y} {
          odb::dbSBox_create $swire $layer [expr {max([$box xMin], $keep_x)}] [$box yMin] [$box xMax] $keep_y $shape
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
    # A VDD tap reaches the die's edge on a short feed below the bus.
    if {$net_name eq "VDD"} {
      set feed [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $feed $layer $x [$die yMin] [expr {$x + $tap_length}] [lindex $bus 1] STRIPE
      odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $tap_length}] [lindex $bus 1]
      continue
    }
    # The VDD bus lies between the VSS bus and the die's edge, so each VSS tap stands 40 um west of its
    # VDD tap on a feed from the edge, through a gap cut in the VDD bus with 5 um to either side. West,
    # so that the bus runs unbroken from the east tap to the east column, which feeds the east ends of
    # the lanes' straps: with the gap east of that tap, the current crossed it in the cell rails below.
    set x [expr {$x - round(40.0 * $dbu)}]
    set x_end [expr {$x + $tap_length}]
    set gap_start [expr {$x - round(5.0 * $dbu)}]
    set gap_end [expr {$x_end + round(5.0 * $dbu)}]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMin] >= [lindex $bus 0] || [$box xMax] <= $gap_start || [$box xMin] >= $gap_end} {
          continue
        }
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          set shape [$box getWireShapeType]
          if {[$box xMin] < $gap_start} {
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] $gap_start [$box yMax] $shape
          }
          if {[$box xMax] > $gap_end} {
            odb::dbSBox_create $swire $layer $gap_end [$box yMin] [$box xMax] [$box yMax] $shape
          }
          odb::dbSBox_destroy $box
        } elseif {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] eq "TopMetal2"} {
            odb::dbSBox_destroy $box
          }
        }
      }
    }
    set feed [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $feed $layer $x [$die yMin] $x_end [lindex $bus 1] STRIPE
    odb::dbBox_create $pin $layer $x [$die yMin] $x_end [lindex $bus 0]
  }
}
