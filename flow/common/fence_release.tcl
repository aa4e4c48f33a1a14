# Fences released ahead of the clock tree
# The fences serve global placement, and their cells are legal inside them by now. The tree builder's
# buffers join no group, and the legalizer that runs right after it cannot place a cell outside a
# group inside a fence, so the fences go here and later buffers are legalized where they stand.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    utl::report "Fence [$region getName] released with [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
