# Fences released after global placement
# The fences serve global placement, which has put their cells inside them. Repair and tree buffers
# and cells moved out of the notch join no group, and the legalizer cannot place a cell outside a
# group inside a fence (DPL-0036 on the tree's buffers, DPL-0008 at the island's edge), so the fences
# go here and every cell is legalized near where it stands.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    utl::report "Fence [$region getName] released with [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
