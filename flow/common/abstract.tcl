# Views of a placed block for the level above: one Liberty view a session, for the one corner loaded
# With several corners loaded, the fast view takes the slow corner's clock-to-output. Each view has
# a library name of its own, so that both can be read into one session at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# The top drives the ports itself, so no assumed driving cell enters the arcs.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
