# SRAM clocks on the register tree
# The macro's clock-to-output takes about 6.5 of the 8.445 ns of usable period, so its clock must not
# come later than its read-data registers' clock. Each SRAM's clock pins hang on a buffer of their own
# beside the macro, a twin of the tree buffer that drives the read-data registers' clock gate and fed
# from the same net. The macro then sees the clock with the gate, ahead of the registers behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  regexp {u_bank([0-9]+)/} [$inst getName] -> bank
  set gate [$block findInst "u_bank$bank/u_gate_capture/u_cell"]
  set leaf [[$gate findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "clock gate of bank $bank is not driven by a tree buffer"
  }

  set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$bank"]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect [$block findNet "sram_clock_$bank"]
  set pin [[$inst findITerm A_CLK] getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {[[$inst getBBox] yMin] - round(($::env(CSC_MACRO_HALO) + 4.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::report "SRAM [$inst getName]: clock from [$buffer getName], twin of [$driver getName]"
}
global_connect
