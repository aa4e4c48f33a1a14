# Timing view of the routed level for one mode and one corner, and its abstract
# Views for the level above come from the constraints without a driving cell (CSC_TIMING_VIEW), which
# write_timing_model would count into every arc. Each view has a library name of its own, so that
# several can be read into one session at the top.
source $::env(CSC_FLOW_DIR)/common/routed_session.tcl

# Mode flow gives the level above its views, named by corner alone.
set name $::env(DESIGN_NAME)_$corner
if {$mode ne "flow"} {
  set name $::env(DESIGN_NAME)_${mode}_$corner
}
write_timing_model -scene $corner -library_name $name $::env(RESULTS_DIR)/$name.lib

if {$mode eq "flow" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
