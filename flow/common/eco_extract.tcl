# Extraction of the routed database for the ECO
# It runs in a session of its own, since extraction drops the router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CSC_FLOW_DIR)/common/extract_corners.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
csc_extract_corners 5_2_eco

# Netlist of the same database for the flat timing run, without cells that have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/5_2_eco.v
