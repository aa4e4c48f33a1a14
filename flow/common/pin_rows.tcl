# Pin placement helpers: ports in a fixed order, spread evenly along one stretch of an edge

# Ports matching each pattern in turn, bits of a bus in ascending order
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

# Pins on tracks, evenly spread from low to high (um) along the west, east or south edge
proc csc_place_pins {ports edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($high - $low) / [llength $ports]}]
  set position [expr {$low + $step / 2}]
  foreach name $ports {
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu)}] [expr {0.42 * round($position / 0.42)}]]
        set layer Metal3
        set size {0.72 0.2}
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu)}] [expr {0.42 * round($position / 0.42)}]]
        set layer Metal3
        set size {0.72 0.2}
      }
      south {
        set location [list [expr {0.48 * round($position / 0.48)}] [expr {[$die yMin] / double($dbu)}]]
        set layer Metal2
        set size {0.2 0.72}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Every port must have been placed by the caller
proc csc_check_pins {placed} {
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $placed [get_full_name $port]] < 0} {
      error "port [get_full_name $port] has no side"
    }
  }
}
