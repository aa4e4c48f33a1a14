# Antenna diodes at the lanes' edges
# The lane's abstract has no antenna values, so a net that crosses a lane's edge can break the rule in
# the GDS while check_antennas passes. A diode stands beside each lane input pin and beside each gate
# that a lane output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set margin [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "csc_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      # A lane pin's diode goes just outside the lane's edge, a gate's diode on the gate.
      set box [$target getBBox]
      set lane_box [$lane getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {$target eq $iterm} {
        if {$x <= [$lane_box xMin]} {
          set x [expr {[$lane_box xMin] - $margin}]
        } elseif {$x >= [$lane_box xMax] - $margin} {
          set x [expr {[$lane_box xMax] + $margin / 2}]
        } elseif {$y <= [$lane_box yMin]} {
          set y [expr {[$lane_box yMin] - $margin}]
        } else {
          set y [expr {[$lane_box yMax] + $margin / 2}]
        }
      }
      set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set group [[$target getInst] getGroup]
      if {$target ne $iterm && $group ne "NULL"} {
        $group addInst $diode
      }
      incr diodes
    }
  }
}
utl::report "Lane antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose
