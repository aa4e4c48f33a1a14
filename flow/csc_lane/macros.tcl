# SRAM row along the lane's north edge, bank 0 west to bank 3 east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set gap $::env(CSC_MACRO_GAP)

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {u_bank([0-9]+)/} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] has no bank number in its name"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lmap entry $banks {lindex $entry 0}] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found: [lmap entry $banks {lindex $entry 0}]"
}

# The row is centred on the cell grid, with its top edge on the die's.
set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set row_width [expr {4 * $width + 3 * $gap}]
set x [expr {0.48 * floor(($die_width - $row_width) / 2 / 0.48)}]
set y [expr {$die_top - $height}]

# Pins on the bottom edge face the logic, so every macro stays R0.
foreach entry $banks {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width + $gap}]
}
