# Scan links and their hold slack
# A scan link ends at a scan flop's SCD pin, a lockup latch's D pin or a hardened block's scan_in pin. The
# ECO pads the ones under the margin below with delay cells, and flat timing holds every link to it.
# The procedures use only timer commands, so that both openroad and sta can source this file.

# Margin at the fast corner, beyond the clocks' hold uncertainty
set ::csc_scan_link_margin 0.050
set ::csc_scan_link_bins {0.000 0.025 0.050 0.075 0.100 0.150 0.200}

proc csc_scan_link_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical -quiet */SCD] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  foreach cell [get_cells -hierarchical -quiet *scan_lockup_*] {
    if {[string match sg13g2_dl* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  foreach cell [get_cells -quiet -filter "is_hierarchical == 0"] {
    if {[get_property $cell ref_name] eq "csc_lane"} {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name =~ scan_in*"]
    }
  }
  return $pins
}

# Worst hold slack of each link, with the links that no hold check reaches left out
proc csc_scan_link_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [list [get_full_name $pin] $slack]
    }
  }
  return [lsort -real -index 1 $slacks]
}

proc csc_scan_link_histogram {slacks} {
  set bounds $::csc_scan_link_bins
  set counts [lrepeat [expr {[llength $bounds] + 1}] 0]
  foreach entry $slacks {
    set slack [lindex $entry 1]
    set bin 0
    while {$bin < [llength $bounds] && $slack >= [lindex $bounds $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  set labels [list "< [lindex $bounds 0]"]
  for {set bin 1} {$bin < [llength $bounds]} {incr bin} {
    lappend labels "[lindex $bounds [expr {$bin - 1}]] to [lindex $bounds $bin]"
  }
  lappend labels ">= [lindex $bounds end]"
  set lines {}
  foreach label $labels count $counts {
    lappend lines [format "%-16s %6d" $label $count]
  }
  return $lines
}
