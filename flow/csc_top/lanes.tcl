# Lanes stacked south to north in the lower leg, flush west against the west column
# Lanes 1 and 3 are mirrored, so that the macro rows of lanes 0 and 1, and of lanes 2 and 3, face
# each other across a quiet channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csc_lane"} {
    if {![regexp {lane([0-9]+)$} [$inst getName] -> lane]} {
      error "lane [$inst getName] has no number in its name"
    }
    lappend lanes [list $lane $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[lmap entry $lanes {lindex $entry 0}] ne {0 1 2 3}} {
  error "expected lanes 0 to 3, found: [lmap entry $lanes {lindex $entry 0}]"
}

# The abstract must have the outline that the top was sized for.
set master [[lindex $lanes 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $::env(CSC_LANE_WIDTH)) > 0.001 || abs($height - $::env(CSC_LANE_HEIGHT)) > 0.001} {
  error "lane abstract is $width x $height um, the top is sized for $::env(CSC_LANE_WIDTH) x $::env(CSC_LANE_HEIGHT) um"
}

foreach entry $lanes {
  lassign $entry lane inst
  set y [expr {$::env(CSC_SOUTH_MARGIN) + $lane * ($height + $::env(CSC_CHANNEL))}]
  set orientation [expr {$lane % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $::env(CSC_WEST_COLUMN) $y] \
    -orientation $orientation -exact
}
