# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, and TopMetal1 straps in the columns, channels, margins and control island
# The lanes block TopMetal1, so these straps stop at their edges.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# TopMetal2 straps east and west across the die
# Each entry is a VDD strap's lower edge, the straps' width and the gap to the VSS strap above it
# (pdngen's offset is to a strap's centre line). Straps wider than 5 um keep 5 um from
# their neighbours (TM2.bR). The south bus comes first, then pairs every 90 um over each lane, one
# narrow pair in each channel and in the north margin, and pairs every 90 um in the upper leg.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set lane_height $::env(CSC_LANE_HEIGHT)
set channel $::env(CSC_CHANNEL)

set pairs [list [list 6.0 12.0 6.0]]
for {set lane 0} {$lane < 4} {incr lane} {
  set bottom [expr {$::env(CSC_SOUTH_MARGIN) + $lane * ($lane_height + $channel)}]
  for {set y [expr {$bottom + 20.0}]} {$y + 55.0 <= $bottom + $lane_height} {set y [expr {$y + 90.0}]} {
    lappend pairs [list $y 10.0 35.0]
  }
  set gap_top [expr {$lane < 3 ? $bottom + $lane_height + $channel : $::env(CSC_LOWER_LEG)}]
  set gap_middle [expr {($bottom + $lane_height + $gap_top) / 2}]
  lappend pairs [list [expr {$gap_middle - 7.5}] 5.0 5.0]
}
for {set y [expr {$::env(CSC_LOWER_LEG) + 30.0}]} {$y + 55.0 <= $die_top - 10.0} {set y [expr {$y + 90.0}]} {
  lappend pairs [list $y 10.0 35.0]
}

foreach pair $pairs {
  lassign $pair y width spacing
  add_pdn_stripe -grid top -layer TopMetal2 -width $width -spacing $spacing -pitch 90.0 \
    -offset [expr {$y + $width / 2 - $core_y}] -number_of_straps 1 -starts_with POWER -extend_to_boundary
}

# Lanes: their TopMetal1 supply pins join the TopMetal2 straps that cross them
define_pdn_grid -name lanes -macro -cells csc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
