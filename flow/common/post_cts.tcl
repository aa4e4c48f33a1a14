# Timing repair on the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read again from the
# repository once the tree exists (SDC_FILE is no longer set at this stage).
if {[info exists ::env(CSC_CLOCK_HOOKUP)]} {
  source $::env(CSC_CLOCK_HOOKUP)
}
set ::clock_tree_built 1
source $::env(CSC_SDC)

# Electrical rules, then setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

source $::env(CSC_FLOW_DIR)/common/fence_members.tcl
detailed_placement
check_placement -verbose

# Fences go once their cells are legal, so that the legalizer leaves the buffers that repair adds at
# global route where repair put them instead of pushing them out of a fence.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

source $::env(CSC_FLOW_DIR)/common/cts_report.tcl
