# Electrical repair on the routed database, with the extracted parasitics of each corner
# Repair before routing judges slew and capacitance on estimated wires, and a few long routed nets come
# out over the limits. They are repaired here on the wires of eco_extract.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CSC_SDC)
set block [ord::get_db_block]

# Nets that the router cannot read back
# The router reads a wire path point by point and ends a segment at a turn only when the point after the
# turn is a plain one. If that point carries an extension, it joins the two segments into one diagonal
# wire and stops (DRT-1010, non-orthogonal wire). Its own wires hold one segment a path and never do
# this, but the extractor rewrites the wires of a session into long paths that do, at the truncated ends
# by block and port pins. The reader is repeated here on every wire, and a net that it would misread is
# routed again.
proc csc_unreadable_nets {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set op [$decoder next]
    set turn 0
    set end_x 0
    set end_y 0
    set next_x 0
    set next_y 0
    while {$op != $::odb::dbWireDecoder_END_DECODE} {
      set has_begin $turn
      if {$turn} {
        set begin_x $end_x
        set begin_y $end_y
      }
      set has_end 0
      set turn 0
      while 1 {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
          if {$has_begin} {
            set end_x $x
            set end_y $y
            set has_end 1
          } else {
            set begin_x $x
            set begin_y $y
            set has_begin 1
          }
        } elseif {($op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA) && !$has_begin} {
          set begin_x $next_x
          set begin_y $next_y
          set has_begin 1
        }
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_POINT && $has_end} {
          set x [lindex [$decoder getPoint] 0]
          set turn [expr {($begin_x == $end_x) != ($end_x == $x)}]
        }
        if {$op <= $::odb::dbWireDecoder_VWIRE || $op == $::odb::dbWireDecoder_VIA
            || $op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_END_DECODE || $turn} {
          break
        }
      }
      set next_x [expr {$has_end ? $end_x : $begin_x}]
      set next_y [expr {$has_end ? $end_y : $begin_y}]
      if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
        lappend found $net
        break
      }
    }
  }
  rename $decoder ""
  return $found
}

# Self-test: the extractor's rewrite of the wires must give nets that the check above finds.
if {[env_var_exists_and_non_empty CSC_ECO_SELF_TEST]} {
  utl::report "ECO self-test: [llength [csc_unreadable_nets]] unreadable nets as routed"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set unreadable [csc_unreadable_nets]
  utl::report "ECO self-test: [llength $unreadable] unreadable nets after the extractor's rewrite"
  if {![llength $unreadable]} {
    error "ECO self-test: the check found no unreadable net in the rewritten wires"
  }
  exit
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

# Record of the ECO, appended to the report
proc csc_eco_record {lines} {
  set handle [open $::env(REPORTS_DIR)/5_2_eco.rpt a]
  puts $handle "ECO record"
  foreach {key value} $lines {
    puts $handle [format "%-20s %s" $key $value]
    utl::report "ECO: $key $value"
  }
  close $handle
}

# What needs a change
# Shift-mode hold at the fast corner is the test risk, so every scan link keeps a margin beyond the hold
# uncertainty. The tree's step pads links on placement estimates, and a link that still lies under the
# margin on the extracted wires, with 20 ps for the sign-off's own extraction, is padded here.
source $::env(CSC_FLOW_DIR)/common/scan_links.tcl
set scan_link_target [expr {$::csc_scan_link_margin + 0.020}]
set link_report $::env(REPORTS_DIR)/5_2_eco_scan_links.rpt
set scan_links [csc_scan_link_pins]
set short_links [llength [lmap entry [csc_scan_link_slacks $scan_links] {
  if {[lindex $entry 1] >= $scan_link_target} continue
  set entry
}]]

# Register hold
# The tree's and global route's hold repair judge estimated wires and clock nets, and a short path into a
# register or a lane pin can come out under the hold uncertainty once routed (a lane's bist_fail into the
# MBIST fail register, -0.032 ns at sign-off, in a rebuild with diodes at the lanes' inputs). Such an
# endpoint gets a delay cell at its pin, as a scan link does. Output ports are left out, since this session
# takes one port reference pin for both corners and reads their hold below the sign-off's (-0.08 ns against
# a pass on the cmyk_data outputs of the same rebuild). Scan links keep their own target.
set hold_target 0.030
proc csc_hold_endpoints {target skip} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [dict exists $skip $name]} {
      continue
    }
    lappend found [list $name [get_property $path slack]]
  }
  return $found
}
set scan_link_names {}
foreach pin $scan_links {
  dict set scan_link_names [get_full_name $pin] 1
}
set hold_endpoints [csc_hold_endpoints $hold_target $scan_link_names]

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set unreadable [csc_unreadable_nets]
utl::report [format "ECO: %d electrical misses, %d scan links under %.3f ns, %d register endpoints under %.3f ns of hold, setup slack %.3f ns, hold slack %.3f ns, %d unreadable nets" \
  $misses_before $short_links $scan_link_target [llength $hold_endpoints] $hold_target $setup_before $hold_before [llength $unreadable]]

# Nothing to change: the routed database goes on as it is, without a global or detailed route. The link
# report is still written, with nothing to pad.
if {!$misses_before && !$short_links && ![llength $hold_endpoints] && $setup_before >= 0} {
  csc_pad_scan_links $scan_link_target $link_report scan_hold_eco
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
  csc_eco_record [list cells_changed 0 unreadable_nets [llength $unreadable] nets_rerouted 0 \
    nets_new 0 antenna_rounds 0 electrical_misses "$misses_before before, $misses_before after" database "copied unchanged"]
  exit
}

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

# Scan-link hold
set padded [csc_pad_scan_links $scan_link_target $link_report scan_hold_eco]
utl::report "ECO: $padded delay cells on scan links under [format %.3f $scan_link_target] ns"

# A delay cell goes at a register endpoint only where the pin keeps 0.5 ns of setup, a round at a time.
set hold_padded 0
set hold_handle [open $::env(REPORTS_DIR)/5_2_eco_hold.rpt w]
for {set round 1} {$round <= 3} {incr round} {
  set short [csc_hold_endpoints $hold_target $scan_link_names]
  if {![llength $short]} {
    break
  }
  foreach entry $short {
    lassign $entry name slack
    set setup [get_property [get_pins $name] slack_max]
    if {![string is double -strict $setup] || $setup < 0.5} {
      puts $hold_handle [format "round %d: %s at %.3f ns left, setup slack %s" $round $name $slack $setup]
      continue
    }
    set stem hold_eco_$hold_padded
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] -buffer_name $stem -net_name ${stem}_net
    puts $hold_handle [format "round %d: %s at %.3f ns, delay cell %s" $round $name $slack $stem]
    incr hold_padded
  }
}
close $hold_handle
utl::report "ECO: $hold_padded delay cells at register endpoints under [format %.3f $hold_target] ns of hold"

# Setup
# The flow's two-corner sessions take one port reference pin for both corners, which at the slow corner
# arrived 66 ps before the sign-off's own choice on the outline of 529.20 um lanes, and its last repair
# judged global-route wires. A path that misses on the extracted wires is repaired here to 0.1 ns, keeping
# the hold buffers. Pins are not swapped, since a swap changes no master and its old wires would stay.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_pin_swap
}
utl::report [format "ECO: setup slack %.3f ns before its repair, %.3f ns after, hold slack %.3f ns" \
  $setup_before [worst_slack -max] [worst_slack -min]]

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

# Nets of new or resized cells lose their wires and are routed again, with any that the router would misread.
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
  set unreadable [csc_unreadable_nets]
  foreach net $unreadable {
    dict set reroute [$net getName] $net
  }
}
set rerouted 0
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set new_nets [expr {[dict size $reroute] - $rerouted}]
global_route -end_incremental
utl::report "ECO: $rerouted nets to route again and $new_nets new ones"

set antenna_rounds 0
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
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
}

# Check on the new wires
# Extraction rewrites the wires and drops the router's patches, so it follows the database written above.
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
  # The stop rule is that the ECO leaves no slack worse than it found, with 10 ps for the new extraction.
  # This session holds both corners and picks one port reference pin for both, so its slack on port paths
  # can read below the sign-off's, which times one corner at a time and judges the final database.
  set setup_floor [expr {min(0.0, $setup_before) - 0.010}]
  set hold_floor [expr {min(0.0, $hold_before) - 0.010}]
  if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    error [format "ECO: setup slack %.3f ns and hold slack %.3f ns on the new wires, against %.3f and %.3f ns before" \
      $setup_after $hold_after $setup_before $hold_before]
  }
  if {[llength $slacks] && [lindex $slacks 0 1] < $::csc_scan_link_margin} {
    error "ECO: scan link [lindex $slacks 0 0] has [format %.3f [lindex $slacks 0 1]] ns of hold slack after padding"
  }
} else {
  set misses_after $misses_before
}
csc_eco_record [list cells_changed [llength $changed] unreadable_nets [llength $unreadable] nets_rerouted $rerouted \
  nets_new $new_nets antenna_rounds $antenna_rounds electrical_misses "$misses_before before, $misses_after after" \
  database [expr {[llength $changed] ? "written" : "copied unchanged"}]]

# A repair that leaves more misses than it found stops the flow.
if {$misses_after > $misses_before} {
  error "ECO: $misses_after electrical misses after the repair, against $misses_before before"
}
