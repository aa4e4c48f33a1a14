# Wire parasitics for the estimates, by corner
# The platform's values are nominal, while sign-off extracts the slow corner with about 12% more
# capacitance and the fast corner with 12% less. Repair judged nominal wires, and the routed SRAM data
# and lane nets then came out over their slew and capacitance limits, so each corner's estimate takes
# the spread of its extraction.
set handle [open $::env(CSC_FLOW_DIR)/common/corner_scales]
set scales [read $handle]
close $handle

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [split [read $handle] "\n"]
close $handle

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
foreach name [expr {[llength $corners] ? $corners : "typ"}] {
  set scale [dict get $scales $name]
  set corner_option [expr {[llength $corners] ? [list -corner $name] : ""}]
  foreach line $settings {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set flags {}
    set values {}
    foreach word $arguments {
      if {$word in {-signal -clock}} {
        lappend flags $word
      } else {
        lappend values $word
      }
    }
    set options [dict create {*}$values]
    if {[dict exists $options -capacitance]} {
      dict set options -capacitance [expr {[dict get $options -capacitance] * $scale}]
    }
    $command {*}$corner_option {*}$flags {*}$options
  }
}
