# Hold and electrical repair on the routed database at the fast corner
# Repair before routing judges slew, capacitance and hold on estimated wires, and a few routed nets and
# short paths come out over the limits. They are repaired here on the wires of eco_extract.tcl, after the
# slow corner's session (eco_setup.tcl) has written each endpoint's setup slack and made its own repairs.
if {[file exists $::env(RESULTS_DIR)/5_2_eco_setup.odb]} {
  set ::env(CSC_ECO_DB) 5_2_eco_setup.odb
}
source $::env(CSC_FLOW_DIR)/common/eco_session.tcl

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

# What needs a change
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/5_2_eco.rpt
csc_write_figures $::env(RESULTS_DIR)/5_2_eco_fast.tsv
set slow [csc_read_figures $::env(RESULTS_DIR)/5_2_eco_slow.tsv]
set setup_changed {}
if {[file exists $::env(RESULTS_DIR)/5_2_eco_setup_cells]} {
  set handle [open $::env(RESULTS_DIR)/5_2_eco_setup_cells]
  set setup_changed [string trim [read $handle]]
  close $handle
}
set misses_before [csc_electrical_misses]

# Shift-mode hold at the fast corner is the test risk, so every scan link keeps a margin beyond the hold
# uncertainty. The tree's step pads links on placement estimates, and a link that still lies under the
# margin on the extracted wires is padded here. This session times with the platform's Liberty (revision
# 0.1.3), and the kit's 0.1.4 reads a link up to 29 ps lower (release 1.2), so links are padded to 50 ps over
# the margin, which holds it under both.
set scan_link_target [expr {$::csc_scan_link_margin + 0.050}]
set scan_links [csc_scan_link_pins]
set short_links [llength [lmap entry [csc_hold_slacks $scan_links] {
  if {[lindex $entry 1] >= $scan_link_target} continue
  set entry
}]]

# Other hold endpoints
# The tree's and global route's hold repair judge estimated wires and clock nets, and a short path into a
# register, a lane pin or an output port can come out under the hold uncertainty once routed (a lane's
# bist_fail into the MBIST fail register, -0.032 ns at sign-off, in a rebuild with diodes at the lanes'
# inputs). Such an endpoint gets a delay cell at its pin where its setup slack at the slow corner allows.
# The top times its lanes by their views, which read hold at the lane outputs up to 12 ps above flat timing
# (lane 3's cmyk_q into the skid entries in an 8.0 ns trial), so the top pads to a wider target.
set hold_target 0.030
if {[info exists ::env(CSC_ECO_HOLD_TARGET)]} {
  set hold_target $::env(CSC_ECO_HOLD_TARGET)
}
set scan_link_names [dict create]
foreach pin $scan_links {
  dict set scan_link_names [get_full_name $pin] 1
}
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_target] {
  set pin [get_property $path endpoint]
  if {![dict exists $scan_link_names [get_full_name $pin]]} {
    lappend hold_pins $pin
  }
}

# Flat hold targets
# The top's views time its lanes and ports from the level's own clock arrivals, and the flat block under the kit's
# Liberty 0.1.4 reads some endpoints lower (release 2.0: cmyk_ready into u_ink_counters/fire_a, +0.061 ns here and
# -0.020 ns flat). Each top endpoint that the flat runs of every mode (stage.py) read under its flat target is
# padded by the difference beyond its slack here. Lane endpoints are the lane's own and only listed.
set flat_targets [dict create]
set scan_link_targets [dict create]
set flat_inside_lanes {}
if {[env_var_exists_and_non_empty CSC_ECO_FLAT_TARGET]} {
  set flat_slacks [dict create]
  foreach mode $::csc_eco_modes {
    set path $::env(RESULTS_DIR)/5_2_eco_flat_$mode.tsv
    if {![file exists $path]} {
      error "ECO: no flat hold endpoints of mode $mode ($path)"
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {![string match "end\t*" [lindex $lines end]]} {
      error "ECO: $path has no closing count"
    }
    foreach line [lrange $lines 0 end-1] {
      lassign [split $line \t] kind name slack
      if {$kind ne "endpoint" || ![string is double -strict $slack]} {
        error "ECO: unreadable line in $path: $line"
      }
      set name [string map {\\ {}} $name]
      if {![dict exists $flat_slacks $name] || $slack < [dict get $flat_slacks $name]} {
        dict set flat_slacks $name $slack
      }
    }
  }
  set session_pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0] {
    set pin [get_property $path endpoint]
    dict set session_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
  set flat_scan_names [dict create]
  foreach pin $scan_links {
    dict set flat_scan_names [string map {\\ {}} [get_full_name $pin]] 1
  }
  set flat_target $::env(CSC_ECO_FLAT_TARGET)
  set flat_scan_target [expr {$::csc_scan_link_margin + 0.015}]
  dict for {name flat_slack} $flat_slacks {
    set wanted [expr {[dict exists $flat_scan_names $name] ? $flat_scan_target : $flat_target}]
    if {$flat_slack >= $wanted} {
      continue
    }
    if {[regexp {^u_lane[0-9]+/} $name]} {
      lappend flat_inside_lanes [format "%s %.3f" $name $flat_slack]
      continue
    }
    if {![dict exists $session_pins $name]} {
      error "ECO: flat endpoint $name at [format %.3f $flat_slack] ns has no hold path under 1 ns in this session"
    }
    set pin [dict get $session_pins $name]
    set target [expr {[get_property $pin slack_min] + $wanted - $flat_slack}]
    if {[dict exists $flat_scan_names $name]} {
      dict set scan_link_targets [get_full_name $pin] $target
    } else {
      dict set flat_targets [get_full_name $pin] $target
      if {$pin ni $hold_pins} {
        lappend hold_pins $pin
      }
    }
  }
  set lines {}
  dict for {name target} [dict merge $flat_targets $scan_link_targets] {
    lappend lines [format "%s flat %.3f ns, padded here to %.3f ns" $name [dict get $flat_slacks [string map {\\ {}} $name]] $target]
  }
  set handle [open $::env(REPORTS_DIR)/5_2_eco_flat_targets.rpt w]
  puts $handle "Flat hold under Liberty 0.1.4 at the fast corner, every mode: [dict size $flat_slacks] endpoints under 0.1 ns"
  puts $handle "Top endpoints under [format %.3f $flat_target] ns (scan links [format %.3f $flat_scan_target] ns): [llength $lines]"
  puts $handle [join $lines \n]
  puts $handle "Lane endpoints under target, left to the lane: [llength $flat_inside_lanes]"
  puts $handle [join $flat_inside_lanes \n]
  close $handle
  utl::report "ECO: [dict size $flat_targets] endpoints and [dict size $scan_link_targets] scan links under their flat targets, [llength $flat_inside_lanes] inside lanes"
  if {[dict size $scan_link_targets]} {
    incr short_links [dict size $scan_link_targets]
  }
}

set hold_before [worst_slack -min]
set unreadable [csc_unreadable_nets]
utl::report [format "ECO: %d electrical misses at fast, %d at slow, %d cells changed at slow, %d scan links under %.3f ns, %d other endpoints under %.3f ns of hold, hold slack %.3f ns, %d unreadable nets" \
  $misses_before [dict get $slow misses] [llength $setup_changed] $short_links $scan_link_target [llength $hold_pins] \
  $hold_target $hold_before [llength $unreadable]]

# Nothing to change: the routed database goes on as it is, without a global or detailed route. The
# padding reports are still written, with nothing to pad.
if {!$misses_before && !$short_links && ![llength $hold_pins] && ![llength $setup_changed]} {
  csc_pad_hold $scan_links $scan_link_target $::env(REPORTS_DIR)/5_2_eco_scan_links.rpt scan_hold_eco
  csc_pad_hold {} $hold_target $::env(REPORTS_DIR)/5_2_eco_hold.rpt hold_eco
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
  csc_eco_record [list hold_slack [format %.3f $hold_before] electrical_misses $misses_before cells_changed 0 \
    unreadable_nets [llength $unreadable] nets_rerouted 0 nets_new 0 antenna_rounds 0 database "copied unchanged"]
  exit
}

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

# Hold padding
lassign [csc_setup_limits] setup_slacks cell_delay
set padded [csc_pad_hold $scan_links $scan_link_target $::env(REPORTS_DIR)/5_2_eco_scan_links.rpt scan_hold_eco \
  $setup_slacks $cell_delay $scan_link_targets]
utl::report "ECO: $padded delay cells on scan links under [format %.3f $scan_link_target] ns"
set hold_padded [csc_pad_hold $hold_pins $hold_target $::env(REPORTS_DIR)/5_2_eco_hold.rpt hold_eco \
  $setup_slacks $cell_delay $flat_targets]
utl::report "ECO: $hold_padded delay cells at other endpoints under [format %.3f $hold_target] ns of hold"

# A net over the fanout limit by its diodes alone, as the router's antenna repair leaves some, is held from
# the repair, since a buffer there would only add a gate without a diode.
source $::env(CSC_FLOW_DIR)/common/lane_output_diodes.tcl
set held [lmap net [csc_diode_only_nets] {expr {[$net isDoNotTouch] ? [continue] : $net}}]
foreach net $held {
  $net setDoNotTouch 1
}
if {$misses_before} {
  repair_design
}
foreach net $held {
  $net setDoNotTouch 0
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]
      || $name in $setup_changed} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "ECO: [llength $changed] cells added or resized"
# Legalization moves only the new and resized cells. A new gate on a lane output net keeps a diode's width free
# on its right, since its diode can take only a free site once every routed cell is held in place.
if {[llength $changed]} {
  set lane_nets [dict create]
  foreach net [csc_lane_output_nets] {
    dict set lane_nets [$net getName] 1
  }
  set diode_room {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $lane_nets [$net getName]]} {
        lappend diode_room $inst
        break
      }
    }
  }
  set diode_sites [expr {[[csc_diode_master] getWidth] / [[[lindex [$block getRows] 0] getSite] getWidth]}]
  foreach inst $diode_room {
    dpl::set_padding_inst $inst 0 $diode_sites
  }
  utl::report "ECO: [llength $diode_room] new gates on lane output nets padded by $diode_sites sites"
  detailed_placement
  foreach inst $diode_room {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Lane output diodes
# A delay cell or buffer added above on a lane output net is a new gate on the top's wire, and gets its
# diode before the nets are routed again. Every other cell is routed, so the diode takes a free site next
# to the legalized gate, or shares the diode of the gate it was put in front of.
set lane_diodes [csc_lane_output_diodes]
utl::report "ECO: [llength $lane_diodes] lane output diodes added or moved"
if {[llength $lane_diodes]} {
  lappend changed {*}$lane_diodes
  check_placement -verbose
}
csc_lane_diode_check $::env(REPORTS_DIR)/5_2_eco_lane_diodes.rpt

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

# Parasitics of the new wires for the check at each corner (eco_check.tcl)
# Extraction rewrites the wires and drops the router's patches, so it follows the database written above.
source $::env(CSC_FLOW_DIR)/common/extract_corners.tcl
csc_extract_corners 5_2_eco_after
csc_eco_record [list hold_slack [format %.3f $hold_before] electrical_misses $misses_before \
  cells_changed [llength $changed] unreadable_nets [llength $unreadable] nets_rerouted $rerouted nets_new $new_nets \
  antenna_rounds $antenna_rounds database written]
