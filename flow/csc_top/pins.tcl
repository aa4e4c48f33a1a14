# Top pins
# Pixel p enters on the west edge and leaves on the east edge facing lane p. The pixel clock and
# handshakes sit in the middle of the lower leg, and AHB-Lite, TAP and scan on the western part of
# the south edge, under the west column that takes them up to the control island.
source $::env(CSC_FLOW_DIR)/common/pin_rows.tcl
set placed {}

for {set p 0} {$p < 4} {incr p} {
  set low [expr {$::env(CSC_SOUTH_MARGIN) + $p * ($::env(CSC_LANE_HEIGHT) + $::env(CSC_CHANNEL)) + 20.0}]
  set high [expr {$low + $::env(CSC_LANE_HEIGHT) - 40.0}]
  set rgb {}
  for {set bit [expr {32 * $p}]} {$bit < 32 * $p + 32} {incr bit} {
    lappend rgb "rgb_data\[$bit\]"
  }
  set cmyk {}
  for {set bit [expr {42 * $p}]} {$bit < 42 * $p + 42} {incr bit} {
    lappend cmyk "cmyk_data\[$bit\]"
  }
  csc_place_pins $rgb west $low $high
  csc_place_pins $cmyk east $low $high
  lappend placed {*}$rgb {*}$cmyk
}

# Middle of the lower leg: the channel between lanes 1 and 2
set middle [expr {$::env(CSC_SOUTH_MARGIN) + 2 * $::env(CSC_LANE_HEIGHT) + 1.5 * $::env(CSC_CHANNEL)}]
set west_middle [csc_ordered_ports {pix_rst_n rgb_valid pix_clk rgb_ready}]
set east_middle [csc_ordered_ports {cmyk_valid cmyk_ready}]
csc_place_pins $west_middle west [expr {$middle - 8.0}] [expr {$middle + 8.0}]
csc_place_pins $east_middle east [expr {$middle - 4.0}] [expr {$middle + 4.0}]
lappend placed {*}$west_middle {*}$east_middle

set south [csc_ordered_ports {fab_clk fab_rst_n ahb_* tck trst_n tap_* scan_mode scan_en scan_in* scan_out*}]
csc_place_pins $south south 10.0 [expr {$::env(CSC_WEST_COLUMN) - 10.0}]
lappend placed {*}$south

csc_check_pins $placed
