# Lane scan chains
# Three equal chains in placement order, each through one horizontal band of the lane, out east
# along its lower half and back west along its upper half, so that both ends sit near the scan pins
# on the west edge. Each chain ends in a lockup latch that opens on the falling edge of pix_clk.
source $::env(CSC_FLOW_DIR)/common/scan_cells.tcl
set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]
set clock_net [[$block findBTerm pix_clk] getNet]
set dbu [$block getDbUnitsPerMicron]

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
    set link [csc_q_net $flop]
  }

  # Lockup latch beside the last flop
  lassign [lrange [lindex $chain end] 1 2] x y
  set latch_net [csc_lockup "scan_lockup%s_$c" $clock_net $link $x $y]

  # scan_out is tied low in the RTL: the latch replaces the tie cell
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  csc_port_buffer "scan_out_buffer_$c" $latch_net $out_net [$block findBTerm "scan_out\[$c\]"]
  utl::report "Scan chain $c: [llength $chain] flops, lockup latch at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

global_connect
