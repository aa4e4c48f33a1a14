# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, and TopMetal1 straps in the columns, channels, margins and control island
# The lanes block TopMetal1, so these straps stop at their edges. The columns' straps join the TopMetal2
# straps' ends to the taps, so they are 12 um wide.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 12.0 -pitch 75.6 -spacing 25.8 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# TopMetal2 straps east and west across the die
# Each entry is a VDD strap's lower edge, the straps' width and the gap to the VSS strap above it
# (pdngen's offset is to a strap's centre line). Straps wider than 5 um keep 5 um from
# their neighbours (TM2.bR). The south bus comes first, then 20 um pairs every 90 um over each lane,
# a 10 um pair in each channel, a 5 um pair in the north margin, and 20 um pairs every 90 um in the
# upper leg.
# A lane's straps carry its full-rate current from the west column across the die, so their width
# sets most of the top's drop (specification, section Power grid).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set lane_height $::env(CSC_LANE_HEIGHT)
set channel $::env(CSC_CHANNEL)
set strap 20.0
set strap_gap 25.0
set channel_strap 10.0
set channel_gap 5.0

set pairs [list [list 6.0 12.0 6.0]]
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {$::env(CSC_SOUTH_MARGIN) + $lane * ($lane_height + $channel)}]
  for {set y [expr {$bottom + 10.0}]} {$y + 2 * $strap + $strap_gap <= $bottom + $lane_height - 4.0} {set y [expr {$y + 90.0}]} {
    lappend pairs [list $y $strap $strap_gap]
  }
  if {$lane < 3} {
    set gap_middle [expr {$bottom + $lane_height + $channel / 2}]
    lappend pairs [list [expr {$gap_middle - $channel_strap - $channel_gap / 2}] $channel_strap $channel_gap]
  } else {
    set gap_middle [expr {($bottom + $lane_height + $::env(CSC_LOWER_LEG)) / 2}]
    lappend pairs [list [expr {$gap_middle - 7.5}] 5.0 5.0]
  }
}
for {set y [expr {$::env(CSC_LOWER_LEG) + 30.0}]} {$y + 2 * $strap + $strap_gap <= $die_top - 10.0} {set y [expr {$y + 90.0}]} {
  lappend pairs [list $y $strap $strap_gap]
}

foreach pair $pairs {
  lassign $pair y width spacing
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -spacing $spacing -pitch 90.0 \
    -offset [expr {$y + $width / 2 - $core_y}] -number_of_straps 1 -starts_with POWER -extend_to_boundary
}

# Lanes: their TopMetal1 supply pins join the TopMetal2 straps that cross them
define_pdn_grid -name lanes -macro -cells csc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
