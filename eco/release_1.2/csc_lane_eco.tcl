# Near-neutral compare on bits 9:1, as a metal-only change to the release 1.1 lane
#
# The neutral flag is registered in the lattice unit from R = G = B on the rank-2 pixel. Synthesis built the
# compare as an AND of inequality terms, each an AND of one channel's bit and another's inverted bit, folded
# into AOI gates beside terms of higher bits. Dropping bit 0 from the compare removes the four terms that
# pair bit 0 of two channels. A term in a gate that feeds only the flag is removed by tying one of its inputs
# low. A gate that also feeds other logic is left alone, and a spare gate forms its remaining terms for the
# flag's side. No cell is added, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_routing.tcl
load_design 6_0_eco_start.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

proc csc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc csc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc csc_is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

proc csc_um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc csc_distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The flag's register and its fan-in cone up to the registers
set flags {}
foreach inst [$block getInsts] {
  if {[string match u_lattice/neutral_q* [$inst getName]] && [csc_is_register $inst]} {
    lappend flags $inst
  }
}
if {[llength $flags] != 1} {
  error "lane ECO: expected one neutral-flag register in the lattice unit, found [llength $flags]"
}
set flag [lindex $flags 0]
set flag_d [$flag findITerm D]
set cone {}
set queue [list [$flag_d getNet]]
set leaves {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [csc_driver $net]
  if {$driver eq ""} {
    error "lane ECO: net [$net getName] in the flag's cone has no driver"
  }
  set inst [$driver getInst]
  if {[csc_is_register $inst]} {
    dict set leaves [$net getName] $inst
    continue
  }
  if {[dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
puts $record "Cone of [$flag getName]/D: [dict size $cone] gates, [dict size $leaves] registers"

# Gates that feed only the flag
set own [dict create]
set grown 1
while {$grown} {
  set grown 0
  dict for {name inst} $cone {
    if {[dict exists $own $name]} {
      continue
    }
    set feeds_only_flag 1
    foreach iterm [[csc_output_net $inst] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {!($load eq $flag && [[$iterm getMTerm] getName] eq "D") && ![dict exists $own [$load getName]]} {
        set feeds_only_flag 0
        break
      }
    }
    if {$feeds_only_flag} {
      dict set own $name $inst
      set grown 1
    }
  }
}
puts $record "Gates that feed only the flag: [dict size $own]"

# Bit 0 of R, G and B at rank 2, in true and inverted form. Each literal is a net and its channel.
set literals [dict create]
foreach {channel bit} {R 20 G 10 B 0} {
  set net ""
  foreach leaf [dict keys $leaves] {
    if {[string map {\\ ""} $leaf] eq "rgb2_q\[$bit\]"} {
      set net [$block findNet $leaf]
    }
  }
  if {$net eq ""} {
    error "lane ECO: rgb2_q\[$bit\] is not a register that the flag's cone reads"
  }
  dict set literals [$net getName] $channel
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2}
        && [dict exists $cone [$load getName]]} {
      dict set literals [[csc_output_net $load] getName] "~$channel"
    }
  }
}

# Terms of two bit-0 literals of different channels in the cone's AND-OR gates
# Each form: the input groups of one AND term, and the spare that forms the gate without one group.
set forms {
  sg13g2_a22oi_1 {groups {{A1 A2} {B1 B2}} spare nand2_1 pins {A B}}
  sg13g2_a221oi_1 {groups {{A1 A2} {B1 B2}} spare a21oi_1 pins {A1 A2 B1} rest C1}
}
set terms {}
dict for {name inst} $cone {
  set master [[$inst getMaster] getName]
  if {![dict exists $forms $master]} {
    continue
  }
  foreach group [dict get $forms $master groups] {
    set channels {}
    foreach pin $group {
      set net [[$inst findITerm $pin] getNet]
      if {[dict exists $literals [$net getName]]} {
        lappend channels [string trimleft [dict get $literals [$net getName]] ~]
      }
    }
    if {[llength $channels] == 2 && [lindex $channels 0] ne [lindex $channels 1]} {
      lappend terms $inst $group
    }
  }
}
if {[llength $terms] != 8} {
  error "lane ECO: expected the four bit-0 terms of R = G and G = B, found [expr {[llength $terms] / 2}]"
}

# Nets whose pins change lose their wires and are routed again
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental
set signatures_before [csc_wire_signatures]
set copies [csc_copy_wires]
set touched [dict create]
proc csc_touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc csc_nearest_tie {inst} {
  set best ""
  set distance Inf
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[[$candidate getMaster] getName] ne "sg13g2_tielo"} {
      continue
    }
    set net [csc_output_net $candidate]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set gap [csc_distance $inst $candidate]
    if {$gap < $distance} {
      set distance $gap
      set best $candidate
    }
  }
  return $best
}

proc csc_reconnect {iterm net} {
  set old [$iterm getNet]
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  csc_touch $old
  csc_touch $net
}

set used_spares {}
proc csc_nearest_spare {cell inst} {
  global used_spares
  set best ""
  set distance Inf
  foreach candidate [[ord::get_db_block] getInsts] {
    set name [$candidate getName]
    if {![regexp "^spare_(\\d+)_${cell}_\\d+\$" $name] || $name in $used_spares} {
      continue
    }
    set free 1
    foreach iterm [$candidate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low* [$net getName]]
          && ![string match spare_*_high [$net getName]]} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set gap [csc_distance $inst $candidate]
    if {$gap < $distance} {
      set distance $gap
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "lane ECO: no free spare $cell left"
  }
  lappend used_spares [$best getName]
  return $best
}

puts $record "\nChanges"
set spare_count 0
foreach {inst group} $terms {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $own $name]} {
    # tie the term's first input low
    set pin [lindex $group 0]
    set iterm [$inst findITerm $pin]
    set tie [csc_nearest_tie $inst]
    set old [[$iterm getNet] getName]
    csc_reconnect $iterm [csc_output_net $tie]
    puts $record [format "%s (%s) %s: %s -> tie low %s (%s), %.1f um from the gate" $name $master $pin $old \
      [$tie getName] [[csc_output_net $tie] getName] [csc_distance $inst $tie]]
    continue
  }

  # A shared gate: a spare forms the other terms, and the flag's side moves to it.
  set form [dict get $forms $master]
  set keep {}
  foreach other [dict get $form groups] {
    if {$other ne $group} {
      lappend keep {*}$other
    }
  }
  if {[dict exists $form rest]} {
    lappend keep [dict get $form rest]
  }
  set spare [csc_nearest_spare [dict get $form spare] $inst]
  $spare setDoNotTouch 0
  foreach spare_pin [dict get $form pins] pin $keep {
    csc_reconnect [$spare findITerm $spare_pin] [[$inst findITerm $pin] getNet]
  }
  set output [csc_output_net $inst]
  set new_net [odb::dbNet_create $block "eco_neutral_$spare_count"]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  set moved {}
  foreach iterm [$output getITerms] {
    set load [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $own $load]} {
      lappend moved $iterm
    } elseif {[dict exists $cone $load]} {
      error "lane ECO: $name reaches the flag through the shared gate $load too"
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  csc_touch $output
  csc_touch $new_net
  $spare setDoNotTouch 1
  regexp {^spare_(\d+)_} [$spare getName] -> spare_group
  set loads {}
  foreach iterm $moved {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $record [format "%s (%s) shared: spare %s of group %d, %.1f um from the gate, forms it without %s and drives %s on %s" \
    $name $master [$spare getName] $spare_group [csc_distance $inst $spare] [join $group ,] [join $loads ,] \
    [$new_net getName]]
  incr spare_count
}

# Spare groups' tie nets lost the loads of the spares taken, and stay dont_touch.
foreach net [dict values $touched] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set rerouted 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $record "\nNets routed again: $rerouted, new nets: $spare_count"
puts $record [join [lsort [dict keys $touched]] \n]
global_route -end_incremental

lassign [csc_eco_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt $signatures_before $copies [dict keys $touched]] \
  changed restored violation_count
puts $record "Nets with new shapes after the router: [llength $changed]"
puts $record [join [lsort $changed] \n]
puts $record "Nets given their old wire back: $restored (same shapes, TAPER flags dropped by the router)"
puts $record "Router violations: $violation_count, none on nets with a new wire"

# Antenna repair would add diodes, so the count is only reported, and the sign-off judges it.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts $record "Nets over an antenna ratio after routing: $antenna_nets"
close $record
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
