# Checks on the globally placed design: constraints, macros and supplies
# Each finding is printed, and any finding makes the run fail.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set findings {}

# Constraints as written, so that one matching nothing shows up
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend findings "constraint: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# Ports without an input delay are only reported: asynchronous resets are bounded by set_max_delay.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend findings "timing setup: $line"
  }
}
utl::report $setup_log
check_setup -verbose -no_input_delay -no_output_delay

# Macros: placed, inside the die, on the manufacturing grid, clear of each other and of routing blockages
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
proc csc_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "macro $name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] < 0 && [csc_overlap [$other getBBox] $box]} {
      lappend findings "macros $name and [$other getName] overlap"
    }
  }
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[csc_overlap $area $box]} {
      lappend findings "macro $name lies in a routing blockage on [[$area getTechLayer] getName]"
      break
    }
  }
}
utl::report "Macros checked: [llength $macros]"

# Supplies: every supply pin on its net, and each net's grid joined to its pins and macros
# Cells are not on their rows yet, so the grid check counts only the fixed macros (-floorplanning).
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$loose > 10} {
  lappend findings "[expr {$loose - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend findings "power grid of $net: $message"
  }
}

if {[llength $findings] > 0} {
  foreach finding $findings {
    utl::warn FLW 900 $finding
  }
  error "[llength $findings] findings after global placement"
}
utl::report "Global placement checks passed"
