# Detailed routing of an ECO that leaves every other wire as it was
# Loaded from a routed level, the router counts spacing violations on nets with a non-default rule (clock and
# delay nets), which sign-off's routing and DRC checks pass, and its repair passes route unrelated nets again to
# clear them, so the rules are lifted while it runs. The router also writes back every net that it looked at and
# drops the TAPER flag from the pin segments of a clock net with a non-default rule, although their shapes stay,
# so such a net gets its old wire back.

# Every net's wire as shapes and as its encoding, to find the nets that the router changes
proc csc_wire_signatures {} {
  set signatures [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend shapes "[[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    set codes {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lappend codes [lrange [$decoder getPoint] 0 1]
      } else {
        lappend codes $op
      }
    }
    dict set signatures [$net getName] [list [lsort $shapes] $codes]
  }
  rename $iterator ""
  rename $path ""
  rename $path_shape ""
  rename $decoder ""
  return $signatures
}

proc csc_copy_wires {} {
  set copies [dict create]
  suppress_message ODB 62
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create [ord::get_db_block] 0]
      $copy append [$net getWire]
      dict set copies [$net getName] $copy
    }
  }
  unsuppress_message ODB 62
  return $copies
}

# Routes the nets without a wire, gives the old wire back to every net whose shapes stayed, and returns the
# nets with new shapes and the count given back. Nets in rerouted count as changed in any case.
# The clock nets' non-default rules are lifted while the router runs, since its repair passes would otherwise
# route unrelated clock and signal nets again to mend the rules' spacing, which the routed levels keep only in
# part. The technology's own rules still hold for the new wires, and the rules are set back before the
# database is written.
proc csc_eco_route {drc_report signatures_before copies rerouted} {
  set block [ord::get_db_block]
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  set arguments [list -output_drc $drc_report -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  set changed {}
  set restored 0
  dict for {name signature} [csc_wire_signatures] {
    if {![dict exists $signatures_before $name]} {
      lappend changed $name
      continue
    }
    lassign [dict get $signatures_before $name] shapes_before codes_before
    lassign $signature shapes_after codes_after
    if {$codes_after eq $codes_before} {
      continue
    }
    if {$shapes_after ne $shapes_before || $name in $rerouted} {
      lappend changed $name
      continue
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net 0]
    $wire append [dict get $copies $name]
    incr restored
  }
  suppress_message ODB 62
  foreach copy [dict values $copies] {
    odb::dbWire_destroy $copy
  }
  unsuppress_message ODB 62

  set differing [llength [lmap {name signature} [csc_wire_signatures] {
    if {[dict exists $signatures_before $name]
        && [lindex [dict get $signatures_before $name] 1] eq [lindex $signature 1]} continue
    set name
  }]]
  if {$differing != [llength $changed]} {
    error "ECO: $differing wires differ from the start, against [llength $changed] that the router changed"
  }

  # A violation that names only nets with their old wires was there before the change.
  set handle [open $drc_report]
  set violations [split [regsub -all {\n(?=violation type:)} [string trim [read $handle]] "\x01"] "\x01"]
  close $handle
  set violations [lmap violation $violations {
    if {![string match "violation type:*" $violation]} continue
    set violation
  }]
  set new_violations [lmap violation $violations {
    set touched 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $violation] {
      if {$name in $changed} {
        set touched 1
      }
    }
    if {!$touched} continue
    set violation
  }]
  utl::report "ECO: [llength $violations] router violations, [llength $new_violations] on nets with a new wire"
  if {[llength $new_violations]} {
    error "ECO: the router left [llength $new_violations] violations on the new wires (see $drc_report)"
  }
  return [list $changed $restored [llength $violations]]
}

# The route's figures in the ECO's record, the antenna count, and the database of the variant
proc csc_eco_finish {record changed restored violation_count} {
  puts $record [join [lsort $changed] \n]
  puts $record "Nets given their old wire back: $restored (same shapes, TAPER flags dropped by the router)"
  puts $record "Router violations: $violation_count, none on nets with a new wire"

  # Antenna repair would add diodes, so the count is only reported, and the sign-off judges it.
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
  puts $record "Nets over an antenna ratio after routing: $antenna_nets"
  close $record
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
