# Top scan chains
# Chain c runs from scan_in[c] through one twelfth of the top's scan flops, into chain c mod 3 of lane
# c div 3, and back out to the top flop nearest scan_out[c]. The other flops are cut into twelve equal
# segments in placement order, south to north, so that each segment lies near the lane it feeds.
# A lockup latch, clocked by the tree that launches into it, stands wherever a chain passes from one
# clock tree to another: between pix_clk and fab_clk flops and from the top into a lane. The lanes'
# own chains end in a lockup latch, which covers the way back.
source $::env(CSC_FLOW_DIR)/common/scan_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports scan_in*]]
set lanes_per_chain 3

# Root clock port of a flop's clock net, through the clock gates
proc csc_clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Top scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst {*}[$inst getLocation] [csc_clock_root $clock_net] [$clock_net getName]]
  }
}

# Each chain's last flop is the top flop nearest its scan_out pin, never a synchronizer stage.
set last_flops {}
for {set c 0} {$c < $chain_count} {incr c} {
  set pin_box [[$block findBTerm "scan_out\[$c\]"] getBBox]
  set best -1
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lassign [lindex $flops $i] flop x y
    if {[string match *sync* [$flop getName]]} {
      continue
    }
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  lappend last_flops [lindex $flops $best 0]
  set flops [lreplace $flops $best $best]
}

# Synchronizer stages stay together and in order, so that no chain link or lockup latch hangs on
# a stage before the last. Each synchronizer is one unit at the place of its first stage.
set units {}
set unit_index [dict create]
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  if {[regexp {^(.*)/stage\\?\[([0-9]+)\\?\]} $name -> sync stage]} {
    if {![dict exists $unit_index $sync]} {
      dict set unit_index $sync [llength $units]
      lappend units {}
    }
    set i [dict get $unit_index $sync]
    set members [lindex $units $i]
    lappend members [list $stage $entry]
    lset units $i $members
  } else {
    lappend units [list [list 0 $entry]]
  }
}
set units [lmap unit $units {
  set stages [lmap member [lsort -integer -index 0 $unit] {lindex $member 1}]
  list [lindex $stages 0 2] [lindex $stages 0 1] [lindex $stages 0 3] $stages
}]

# The rest in bands of equal count from south to north
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set bands [lrepeat $chain_count {}]
set count 0
foreach unit $units {
  set band [expr {min($chain_count - 1, $count * $chain_count / $total)}]
  lset bands $band [linsert [lindex $bands $band] end $unit]
  incr count [llength [lindex $unit 3]]
}

for {set c 0} {$c < $chain_count} {incr c} {
  set segment [lindex $bands $c]
  set last [lindex $last_flops $c]
  set out_bterm [$block findBTerm "scan_out\[$c\]"]

  # Units of one clock tree stay together, each group in a serpentine through the band. The pix_clk group
  # starts and ends the segment: scan_in is timed against pix_clk, and a lane's scan_in taken from a fab_clk
  # latch is a crossing. Its south half comes first and its north half last, with the other trees between.
  set roots [lsort -unique [lmap unit $segment {lindex $unit 2}]]
  if {"pix_clk" ni $roots} {
    error "scan chain $c: no pix_clk flop in its band to follow scan_in\[$c\]"
  }
  set others [lsearch -all -inline -not -exact $roots pix_clk]
  set pixel_group [lsearch -all -inline -index 2 -exact $segment pix_clk]
  if {[llength $others] && [llength $pixel_group] < 2} {
    error "scan chain $c: one pix_clk unit in its band, which cannot both follow scan_in\[$c\] and feed the lane"
  }
  set ordered {}
  set tail {}
  foreach root [linsert $others 0 pix_clk] {
    set group [lsearch -all -inline -index 2 -exact $segment $root]
    set half [expr {[llength $group] / 2}]
    set south [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set north [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    if {$root eq "pix_clk" && [llength $others]} {
      set group $south
      set tail $north
    } else {
      set group [concat $south $north]
    }
    foreach unit $group {
      lappend ordered {*}[lindex $unit 3]
    }
  }
  foreach unit $tail {
    lappend ordered {*}[lindex $unit 3]
  }

  set in_bterm [$block findBTerm "scan_in\[$c\]"]
  set link [csc_port_buffer "scan_in_buffer_$c" [$in_bterm getNet] [odb::dbNet_create $block "scan_in_buffered_$c"] $in_bterm]
  set link_root ""
  set link_clock ""
  set latches 0
  # A lockup latch stands beside the flop that launches into it, among the leaves of its own tree.
  foreach entry $ordered {
    lassign $entry flop x y root clock
    if {$link_root ne "" && $root ne $link_root} {
      set link [csc_lockup "scan_lockup_${c}_${latches}%s" [$block findNet $link_clock] $link $link_x $link_y]
      incr latches
    }
    [$flop findITerm SCD] connect $link
    set link [csc_q_net $flop]
    set link_root $root
    set link_clock $clock
    set link_x $x
    set link_y $y
  }

  # Into the lane, through a latch on the launching flop's clock
  set lane [$block findInst "u_lane[expr {$c / $lanes_per_chain}]"]
  set lane_in [$lane findITerm "scan_in\[[expr {$c % $lanes_per_chain}]\]"]
  set lane_x [[$lane getBBox] xMin]
  set lane_y [expr {([[$lane getBBox] yMin] + [[$lane getBBox] yMax]) / 2}]
  set link [csc_lockup "scan_lockup_${c}_${latches}%s" [$block findNet $link_clock] $link \
    [expr {$lane_x - round(5 * $dbu)}] $lane_y]
  $lane_in disconnect
  $lane_in connect $link

  # Out of the lane into the last flop, and from it to scan_out, whose tie cell goes
  set lane_out [$lane findITerm "scan_out\[[expr {$c % $lanes_per_chain}]\]"]
  [$last findITerm SCD] connect [$lane_out getNet]
  # The port's tie cell goes, with the port buffer in front of it if one was inserted.
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver findITerm A] ne "NULL"} {
      set tie_net [[$driver findITerm A] getNet]
      foreach tie [$tie_net getITerms] {
        if {[$tie isOutputSignal]} {
          odb::dbInst_destroy [$tie getInst]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    } else {
      odb::dbInst_destroy $driver
    }
  }
  csc_port_buffer "scan_out_buffer_$c" [csc_q_net $last] $out_net $out_bterm

  # The scan_in buffer of the synthesized netlist fed only the lane and now drives nothing.
  foreach iterm [[$in_bterm getNet] getITerms] {
    set old [$iterm getInst]
    if {[$old getName] ne "scan_in_buffer_$c" && [$old findITerm X] ne "NULL" && [[$old findITerm X] getNet] ne "NULL"
        && [llength [[[$old findITerm X] getNet] getITerms]] == 1} {
      set old_net [[$old findITerm X] getNet]
      odb::dbInst_destroy $old
      odb::dbNet_destroy $old_net
    }
  }
  utl::report "Scan chain $c: [expr {[llength $ordered] + 1}] top flops, lane [expr {$c / $lanes_per_chain}] chain [expr {$c % $lanes_per_chain}], [expr {$latches + 1}] lockup latches"
}

global_connect
