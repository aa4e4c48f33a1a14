# Lane pins: loads from the west column on the west edge, results and adv on the east edge
# Pins spread evenly over the logic side of each edge, below the SRAM row and its keep-out, in the
# order of the groups below (south to north).
source $::env(CSC_FLOW_DIR)/common/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}]
  }
}
set low [expr {[[$block getCoreArea] yMin] / double($dbu) + 10.0}]
set high [expr {([$die yMax] - $macro_height) / double($dbu) - $::env(CSC_MACRO_HALO) - 10.0}]

set west_ports [csc_ordered_ports {scan_* pix_rst_n ink_limit* curve_* in_* node_* bist_*}]
set east_ports [csc_ordered_ports {out_cmyk* out_valid adv}]
csc_place_pins $west_ports west $low $high
csc_place_pins $east_ports east $low $high

# The clock enters at the middle of the logic side, so the tree's root is central.
set middle [expr {[$die xMax] / double($dbu) / 2}]
csc_place_pins pix_clk south $middle $middle

csc_check_pins [concat $west_ports $east_ports pix_clk]
