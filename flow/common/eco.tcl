# Electrical repair on the routed database, with the extracted parasitics of each corner
# Repair before routing judges slew and capacitance on estimated wires, and a few long routed nets come
# out over the limits. They are repaired here on the wires of eco_extract.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CSC_SDC)
set block [ord::get_db_block]

# Nets that the router cannot read back
# The router misreads a turn within one layer where a point of either segment carries an extension: it
# joins the two segments into one diagonal wire and stops (DRT-1010, non-orthogonal wire). It writes such
# turns itself at off-grid pins, so a routed net that has one is routed again whenever anything is.
proc csc_unreadable_nets {} {
  set path $::env(RESULTS_DIR)/5_2_eco.def
  write_def $path
  set handle [open $path]
  set in_nets 0
  set ends {}
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      break
    } elseif {!$in_nets} {
      continue
    } elseif {[regexp {^\s+- (\S+)} $line -> net]} {
      continue
    } elseif {[regexp {(?:ROUTED|NEW) (\S+) \( (\S+) (\S+)( \S+)? \) \( (\S+) (\S+)( \S+)? \)} $line -> layer x1 y1 e1 x2 y2 e2]} {
      set direction [expr {$x2 eq "*" ? "V" : "H"}]
      set x2 [expr {$x2 eq "*" ? $x1 : $x2}]
      set y2 [expr {$y2 eq "*" ? $y1 : $y2}]
      set extended [expr {$e1 ne "" || $e2 ne ""}]
      foreach point [list "$x1 $y1" "$x2 $y2"] {
        dict lappend ends [list $net $layer $point] [list $direction $extended]
      }
    }
  }
  close $handle
  file delete $path

  set found {}
  dict for {key segments} $ends {
    set directions [lsort -unique [lmap segment $segments {lindex $segment 0}]]
    if {[llength $directions] == 2 && "1" in [lmap segment $segments {lindex $segment 1}]} {
      dict set found [lindex $key 0] 1
    }
  }
  return [dict keys $found]
}

# Parasitics of the routed wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_$corner.spef
}
set report $::env(REPORTS_DIR)/5_2_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
# Fanout is left out: on routed nets its misses are the antenna diodes that the router added, which
# sign-off does not count, and repairing them would route long nets again for nothing.
proc csc_electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set misses_before [csc_electrical_misses]

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

# Scan-link hold
# Shift-mode hold at the fast corner is the test risk, so every scan link keeps a margin beyond the hold
# uncertainty. The tree's step pads links on placement estimates, and a link that still lies under the
# margin on the extracted wires, with 20 ps for the sign-off's own extraction, is padded here.
source $::env(CSC_FLOW_DIR)/common/scan_links.tcl
set scan_link_target [expr {$::csc_scan_link_margin + 0.020}]
set link_report $::env(REPORTS_DIR)/5_2_eco_scan_links.rpt
set padded [csc_pad_scan_links $scan_link_target $link_report scan_hold_eco]
set scan_links [csc_scan_link_pins]
utl::report "ECO: $padded delay cells on scan links under [format %.3f $scan_link_target] ns"

# Setup
# The flow's two-corner sessions take one port reference pin for both corners, which at the slow corner
# arrived 66 ps before the sign-off's own choice on the outline of 529.20 um lanes, and its last repair
# judged global-route wires. A path that misses on the extracted wires is repaired here to 0.1 ns, keeping
# the hold buffers.
set setup_before [worst_slack -max]
set setup_repaired 0
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  set setup_repaired 1
}
utl::report [format "ECO: setup slack %.3f ns before its repair, %.3f ns after, hold slack %.3f ns" \
  $setup_before [worst_slack -max] [worst_slack -min]]

# Only a change routes again, so only then are the unreadable nets looked for.
set unreadable {}
if {$misses_before || $padded || $setup_repaired} {
  set unreadable [csc_unreadable_nets]
  utl::report "ECO: [llength $unreadable] routed nets have a turn that the router cannot read back"
}

# Electrical repair
# The routed wires are known, so repair takes no margin, and a level without a miss is left as routed.
if {$misses_before} {
  repair_design
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO: [llength $changed] cells added or resized"

# Legalization moves only the new and resized cells.
if {[llength $changed]} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets of new or resized cells lose their wires and are routed again, with the unreadable ones.
set reroute {}
if {[llength $changed]} {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach name $unreadable {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: net $name of the DEF is not in the database"
    }
    dict set reroute $name $net
  }
}
set rerouted 0
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
utl::report "ECO: $rerouted nets to route again"

if {[llength $changed]} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$arguments

  # Antenna repair as the route stage does it, a round at a time, up to five rounds. The sign-off judges
  # what is left, so the flow goes on and the count stands in the log.
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route {*}$arguments
    incr antenna_rounds
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log]
  utl::report "ECO: $antenna_rounds rounds of antenna repair, $antenna_nets nets still over a ratio"
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Check on the new wires
# Extraction drops the router's patches, so it follows the database written above.
if {[llength $changed]} {
  source $::env(CSC_FLOW_DIR)/common/extract_corners.tcl
  csc_extract_corners 5_2_eco_after
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_after_$corner.spef
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set misses_after [csc_electrical_misses]
  set slacks [csc_scan_link_slacks $scan_links]
  set handle [open $link_report a]
  puts $handle "Scan-link hold slack at the fast corner on the new wires"
  puts $handle [join [csc_scan_link_histogram $slacks] \n]
  close $handle
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  utl::report [format "ECO: on the new wires, setup slack %.3f ns, hold slack %.3f ns" $setup_after $hold_after]
  if {$setup_after < 0 || $hold_after < 0} {
    error [format "ECO: setup slack %.3f ns and hold slack %.3f ns on the new wires" $setup_after $hold_after]
  }
  if {[llength $slacks] && [lindex $slacks 0 1] < $::csc_scan_link_margin} {
    error "ECO: scan link [lindex $slacks 0 0] has [format %.3f [lindex $slacks 0 1]] ns of hold slack after padding"
  }
} else {
  set misses_after $misses_before
}
set handle [open $report a]
puts $handle "ECO: [llength $changed] cells added or resized, $rerouted nets routed again, electrical misses $misses_before before and $misses_after after"
close $handle
utl::report "ECO: electrical misses $misses_before before, $misses_after after"

# A repair that leaves more misses than it found stops the flow.
if {$misses_after > $misses_before} {
  error "ECO: $misses_after electrical misses after the repair, against $misses_before before"
}
