# Lane pins: loads from the west column on the west edge, results and adv on the east edge
# Pins spread evenly over the logic side of each edge, below the SRAM row and its keep-out, in the order of
# the groups below (south to north) and bit 0 first within a bus.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}]
  }
}
set keepout_bottom [expr {[$die yMax] - $macro_height - $::env(CSC_MACRO_HALO) * $dbu}]

set west_groups {scan_* pix_rst_n ink_limit* curve_* in_* node_* bist_*}
set east_groups {out_cmyk* out_valid adv}

proc csc_ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $ordered $name] >= 0} {
        continue
      }
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend group [list [regsub {\[[0-9]+\]$} $name {}] $bit $name]
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc csc_place_edge {ports x layer y_low y_high} {
  set pitch 0.42
  set count [llength $ports]
  set step [expr {($y_high - $y_low) / $count}]
  set y [expr {$y_low + $step / 2}]
  foreach name $ports {
    set track_y [expr {$pitch * round($y / $pitch)}]
    place_pin -pin_name $name -layer $layer -location [list $x $track_y] -pin_size {0.72 0.2} \
      -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set y_low [expr {[$core yMin] / double($dbu) + 10.0}]
set y_high [expr {$keepout_bottom / double($dbu) - 10.0}]
set west_ports [csc_ordered_ports $west_groups]
set east_ports [csc_ordered_ports $east_groups]
csc_place_edge $west_ports [expr {[$die xMin] / double($dbu)}] Metal3 $y_low $y_high
csc_place_edge $east_ports [expr {[$die xMax] / double($dbu)}] Metal3 $y_low $y_high

# The clock enters at the middle of the logic side, so the tree's root is central.
set middle [expr {0.48 * round([$die xMax] / double($dbu) / 2 / 0.48)}]
place_pin -pin_name pix_clk -layer Metal2 -location [list $middle 0] -pin_size {0.2 0.72} \
  -force_to_die_boundary

set placed [concat $west_ports $east_ports pix_clk]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no side"
  }
}
