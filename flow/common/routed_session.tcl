# Routed level with the extraction of one corner and the constraints of one mode
# Sets corner and mode for the script that sources it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

set mode $::env(CSC_VIEW_MODE)
set ::env(CSC_SDC_MODE) $mode
set ::clock_tree_built 1
source $::env(CSC_SDC)
