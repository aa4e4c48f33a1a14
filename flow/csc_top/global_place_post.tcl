# After global placement: ink counters east, then the scan chains by location
source $::env(CSC_FLOW_DIR)/csc_top/ink_counters_east.tcl
source $::env(CSC_FLOW_DIR)/csc_top/scan_chains.tcl
