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

# Worst hold slack of each pin or port, with those that no hold check reaches left out
proc csc_hold_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [list [get_full_name $pin] $slack $pin]
    }
  }
  return [lsort -real -index 1 $slacks]
}

proc csc_scan_link_slacks {pins} {
  return [lmap entry [csc_hold_slacks $pins] {lrange $entry 0 1}]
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

# Hold padding
# A delay cell goes in series at each pin or output port whose hold slack is under the target, one a
# round, and the histogram before and after is written to the report. Cell names start with the prefix.
# Where setup slacks are given (pin name to ns, from the slow corner's sessions), a pin takes its n-th cell
# only while that slack is at least n times the cell's delay at the slow corner plus 0.1 ns, since the
# cells of a pin form a chain. A pin under the target with no setup slack stops the padding. Pin targets
# (pin name to ns) raise the target at single pins.
set ::csc_delay_cell sg13g2_dlygate4sd1_1
set ::csc_pad_setup_margin 0.100

proc csc_pad_hold {pins target report prefix {setup_slacks ""} {cell_delay ""} {pin_targets ""}} {
  set handle [open $report w]
  puts $handle "Hold slack before padding to [format %.3f $target] ns, [llength $pins] pins"
  puts $handle [join [csc_scan_link_histogram [csc_hold_slacks $pins]] \n]
  if {$setup_slacks ne "" && [string is double -strict $cell_delay]} {
    puts $handle [format "Setup limit: %.3f ns a delay cell at the slow corner, plus %.3f ns" $cell_delay $::csc_pad_setup_margin]
  }
  set padded 0
  set taken [dict create]
  set refused [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach entry [csc_hold_slacks $pins] {
      lassign $entry name slack pin
      set pin_target $target
      if {[dict exists $pin_targets $name]} {
        set pin_target [expr {max($target, [dict get $pin_targets $name])}]
      }
      if {$slack >= $pin_target} {
        continue
      }
      if {[dict exists $refused $name]} {
        continue
      }
      set count [expr {[dict exists $taken $name] ? [dict get $taken $name] + 1 : 1}]
      if {$setup_slacks ne ""} {
        if {![dict exists $setup_slacks $name]} {
          puts $handle [format "round %d: %s at %.3f ns has no setup slack" $round $name $slack]
          close $handle
          error "hold padding: $name at [format %.3f $slack] ns of hold has no setup slack from the slow corner"
        }
        if {![string is double -strict $cell_delay]} {
          close $handle
          error "hold padding: no delay of $::csc_delay_cell at the slow corner for the setup limit of $name"
        }
        set setup [dict get $setup_slacks $name]
        set limit [expr {$count * $cell_delay + $::csc_pad_setup_margin}]
        if {$setup < $limit} {
          set line [format "round %d: %s at %.3f ns left, setup slack %.3f ns under %.3f ns for %d delay cells" \
            $round $name $slack $setup $limit $count]
          puts $handle $line
          utl::report "Hold padding: $line"
          dict set refused $name 1
          continue
        }
      }
      set stem ${prefix}_$padded
      insert_buffer -buffer_cell $::csc_delay_cell -load_pins $pin -buffer_name $stem -net_name ${stem}_net
      puts $handle [format "round %d: %s at %.3f ns under %.3f ns, delay cell %s" $round $name $slack $pin_target $stem]
      dict set taken $name $count
      incr padded
      incr added
    }
    if {!$added} {
      break
    }
  }
  if {$padded} {
    puts $handle "Hold slack after padding"
    puts $handle [join [csc_scan_link_histogram [csc_hold_slacks $pins]] \n]
  }
  close $handle
  return $padded
}

proc csc_pad_scan_links {target report prefix} {
  return [csc_pad_hold [csc_scan_link_pins] $target $report $prefix]
}
