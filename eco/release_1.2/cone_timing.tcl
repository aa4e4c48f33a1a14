# Setup or hold at the neutral flag's register on a routed lane, base or ECO, for the ECO's record
source $::env(CSC_FLOW_DIR)/common/routed_session.tcl

set flags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_lattice/neutral_q* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend flags [$inst getName]
  }
}
if {[llength $flags] != 1} {
  error "cone timing: expected one neutral-flag register, found [llength $flags]"
}
set pin [get_pins "[lindex $flags 0]/D"]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
set report $::env(REPORTS_DIR)/6_0_eco_cone_${mode}_$corner.rpt
set handle [open $report w]
puts $handle [format "%s %s %s %s slack %.3f ns" $::env(FLOW_VARIANT) $mode $corner [get_full_name $pin] [get_property $path slack]]
close $handle
report_checks -to $pin -path_delay $delay -format full -fields {cap slew} >> $report
