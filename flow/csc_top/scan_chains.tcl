# Top scan chains
# Chain c runs from scan_in[c] through one twelfth of the top's scan flops, into chain c mod 3 of lane
# c div 3, and back out to the top flop nearest scan_out[c]. The other flops are cut into twelve equal
# segments in placement order, south to north, so that each segment lies near the lane it feeds.
# A lockup latch, clocked by the tree that launches into it, stands wherever a chain passes from one
# clock tree to another: between pix_clk and fab_clk flops and from the top into a lane. The lanes'
# own chains end in a lockup latch, which covers the way back.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [get_ports scan_in*]]
set lanes_per_chain 3

proc csc_lockup {name clock_net data_net x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set release [odb::dbNet_create $block ${name}_release]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $release
  [$latch findITerm RESET_B] connect $release
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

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

proc csc_q_net {flop} {
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$output getNet]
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

# The rest in bands of equal count from south to north
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

for {set c 0} {$c < $chain_count} {incr c} {
  set segment [lrange $flops [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
  set last [lindex $last_flops $c]
  set out_bterm [$block findBTerm "scan_out\[$c\]"]

  # Flops of one clock tree stay together, each group in a serpentine through the band.
  set ordered {}
  foreach root [lsort -unique [lmap entry $segment {lindex $entry 3}]] {
    set group [lsearch -all -inline -index 3 -exact $segment $root]
    set half [expr {[llength $group] / 2}]
    lappend ordered {*}[lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    lappend ordered {*}[lsort -integer -decreasing -index 1 [lrange $group $half end]]
  }

  set link [[$block findBTerm "scan_in\[$c\]"] getNet]
  set link_root ""
  set link_clock ""
  set latches 0
  foreach entry $ordered {
    lassign $entry flop x y root clock
    if {$link_root ne "" && $root ne $link_root} {
      set link [csc_lockup "scan_lockup_${c}_$latches" [$block findNet $link_clock] $link $x $y]
      incr latches
    }
    [$flop findITerm SCD] connect $link
    set link [csc_q_net $flop]
    set link_root $root
    set link_clock $clock
  }

  # Into the lane, through a latch on the launching flop's clock
  set lane [$block findInst "u_lane[expr {$c / $lanes_per_chain}]"]
  set lane_in [$lane findITerm "scan_in\[[expr {$c % $lanes_per_chain}]\]"]
  set lane_x [[$lane getBBox] xMin]
  set lane_y [expr {([[$lane getBBox] yMin] + [[$lane getBBox] yMax]) / 2}]
  set link [csc_lockup "scan_lockup_${c}_$latches" [$block findNet $link_clock] $link \
    [expr {$lane_x - round(5 * $dbu)}] $lane_y]
  $lane_in disconnect
  $lane_in connect $link

  # Out of the lane into the last flop, and from it to scan_out, whose tie cell goes
  set lane_out [$lane findITerm "scan_out\[[expr {$c % $lanes_per_chain}]\]"]
  [$last findITerm SCD] connect [$lane_out getNet]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $out_bterm disconnect
  odb::dbNet_destroy $out_net
  $out_bterm connect [csc_q_net $last]
  utl::report "Scan chain $c: [expr {[llength $ordered] + 1}] top flops, lane [expr {$c / $lanes_per_chain}] chain [expr {$c % $lanes_per_chain}], [expr {$latches + 1}] lockup latches"
}

global_connect
