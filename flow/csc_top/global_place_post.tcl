# After global placement: port buffers and cells out of the notch, then the scan chains by location
# The notch has no placement blockage, and global placement leaves some port buffers in it.
source $::env(CSC_FLOW_DIR)/csc_top/port_buffers.tcl
source $::env(CSC_PLACE_FIXUP)
source $::env(CSC_FLOW_DIR)/csc_top/scan_chains.tcl
