# Lane scan chains
# Three equal chains in placement order, each through one horizontal band of the lane, out east
# along its lower half and back west along its upper half, so that both ends sit near the scan pins
# on the west edge. Each chain ends in a lockup latch that opens on the falling edge of pix_clk.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]
set clock_net [[$block findBTerm pix_clk] getNet]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# The ports were buffered before the chains existed, so each scan port gets its buffer here, beside
# its pin. Returns the buffer's output net.
proc csc_port_buffer {name input_net output_net bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 5000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

for {set c 0} {$c < $chain_count} {incr c} {
  set band [lrange $flops [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set chain [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # Links from scan_in's buffer through every flop's Q
  set link [csc_port_buffer "scan_in_buffer_$c" [[$block findBTerm "scan_in\[$c\]"] getNet] \
    [odb::dbNet_create $block "scan_in_buffered_$c"] [$block findBTerm "scan_in\[$c\]"]]
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SCD] connect $link
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set link [$output getNet]
  }

  # Lockup latch beside the last flop, its reset held off by its own tie cell
  lassign [lrange [lindex $chain end] 1 2] x y
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$c"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$c"]
  set tie_net [odb::dbNet_create $block "scan_lockup_release_$c"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $link
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # scan_out is tied low in the RTL: the latch replaces the tie cell
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set latch_net [odb::dbNet_create $block "scan_lockup_q_$c"]
  [$latch findITerm Q] connect $latch_net
  csc_port_buffer "scan_out_buffer_$c" $latch_net $out_net [$block findBTerm "scan_out\[$c\]"]
  utl::report "Scan chain $c: [llength $chain] flops, lockup latch at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

global_connect
