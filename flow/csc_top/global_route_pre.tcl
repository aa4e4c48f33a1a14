# Before global routing: the top's routing capacity, then diodes beside the lanes' inputs
# The database keeps the global-route settings of the floorplan stage, so they are set again here.
source $::env(FASTROUTE_TCL)
source $::env(CSC_FLOW_DIR)/csc_top/lane_input_diodes.tcl
