# SRAM clocks off the tree before it is built
# The tree builder gives macros a tree of their own. Each SRAM's clock pins move to a net of their
# own here and join the register tree once it is built (sram_clock_attach.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  regexp {u_bank([0-9]+)/} [$inst getName] -> bank
  set net [odb::dbNet_create $block "sram_clock_$bank"]
  $net setSigType CLOCK
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  utl::report "SRAM [$inst getName]: clock pins held off the tree"
}
