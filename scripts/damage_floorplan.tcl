# Damaged copy of a placed lane, for the floorplan check to reject: one SRAM flipped and pulled off the edge
read_db $::env(CSC_SOURCE)
set block [ord::get_db_block]
set sram [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" ? $inst : [continue]}
}]] 0]
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation [lindex $location 0] [expr {[lindex $location 1] - 20000}]
write_db $::env(CSC_TARGET)
