# Setup repair after placement, with the slow and fast corners both loaded
# The stock flow repairs only electrical rules here and leaves setup to the clock tree stage.
estimate_parasitics -placement
repair_timing_helper -setup

if {[info exists ::env(CSC_PLACE_FIXUP)]} {
  source $::env(CSC_PLACE_FIXUP)
}

source $::env(CSC_FLOW_DIR)/common/fence_release.tcl
