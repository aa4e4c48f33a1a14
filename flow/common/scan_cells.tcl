# Cells that the scan stitching adds, for both levels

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

# Lockup latch with its reset held off by its own tie cell
# The names follow the pattern, whose %s takes "" for the latch and _tie, _release and _q for its
# tie cell and nets (the two levels put the index on different sides). Returns the latch's output net.
proc csc_lockup {pattern clock_net data_net x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] [format $pattern ""]]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [format $pattern _tie]]
  set release [odb::dbNet_create $block [format $pattern _release]]
  set output [odb::dbNet_create $block [format $pattern _q]]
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

# Output net of a scan flop, made where the flop's Q was unconnected
proc csc_q_net {flop} {
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$output getNet]
}
