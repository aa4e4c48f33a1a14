# Layer jump beside the top's gates on long wires from the lanes' outputs, as a metal-only change to the
# release 1.1 top
#
# A lane's output pin is on Metal3 and its driver reaches the pin through Metal5 inside the lane. The kit's
# deck, made strict, credits the driver's diffusion to a gate only from the layer at which it joins, so a
# top gate whose wire from the pin stays on Metal4 and below sees all of that wire with no diffusion. The
# lane's abstract gives the pin a diffusion area, and the router's own antenna check passes such a net.
# Each gate found is joined to the rest of its net through Metal5 next to the gate. No cell is added,
# removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_routing.tcl
load_design 6_0_eco_start.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

# Ant.b of the kit's deck, on the sum of the metal steps
set ratio_limit 200.0
set jump_level 5
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel]} {
    dict set layer_names [$layer getRoutingLevel] [$layer getName]
  }
}

# Antenna areas of the kit's cell pins
proc csc_read_pin_antennas {path} {
  global pin_gate pin_diffusion
  set handle [open $path]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
      }
      ANTENNAGATEAREA {
        set pin_gate($macro/$pin) [lindex $words 1]
      }
      ANTENNADIFFAREA {
        set pin_diffusion($macro/$pin) [lindex $words 1]
      }
    }
  }
  close $handle
}
csc_read_pin_antennas $::env(SC_LEF)

proc csc_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Shapes of a net, each {low high area low_rect high_rect kind object}: a wire on one metal, a via between
# two, or a pin. The router's patches are left out, since they are small and join nothing.
proc csc_net_items {net} {
  global pin_gate pin_diffusion
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          set x [$point getX]
          set y [$point getY]
          set low [[$via getBottomLayer] getRoutingLevel]
          set high [[$via getTopLayer] getRoutingLevel]
          set rects {}
          foreach box [$via getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level} {
              dict set rects $level [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
          lappend items [list $low $high 0 [dict get $rects $low] [dict get $rects $high] via [$via getName]]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set area [expr {double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
          lappend items [list $level $level $area $rect $rect wire {}]
        }
      }
    }
    rename $iterator ""
    rename $path ""
    rename $path_shape ""
  }

  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set master [$mterm getMaster]
    set level 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] && (!$level || [$layer getRoutingLevel] < $level)} {
          set level [$layer getRoutingLevel]
        }
      }
    }
    set rect [csc_box [$iterm getBBox]]
    set key [$master getName]/[$mterm getName]
    if {[$master isBlock]} {
      lappend items [list $level $level 0 $rect $rect block $iterm]
    } elseif {[info exists pin_diffusion($key)] && $pin_diffusion($key) > 0.16} {
      lappend items [list $level $level 0 $rect $rect diffusion $iterm]
    } elseif {[info exists pin_gate($key)]} {
      lappend items [list $level $level 0 $rect $rect gate $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set rect [csc_box $box]
        lappend items [list $level $level 0 $rect $rect port $bterm]
      }
    }
  }
  return $items
}

proc csc_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc csc_items_touch {a b} {
  lassign $a a_low a_high - a_low_rect a_high_rect
  lassign $b b_low b_high - b_low_rect b_high_rect
  foreach {a_level a_rect} [list $a_low $a_low_rect $a_high $a_high_rect] {
    foreach {b_level b_rect} [list $b_low $b_low_rect $b_high $b_high_rect] {
      if {$a_level == $b_level && [csc_overlap $a_rect $b_rect]} {
        return 1
      }
    }
  }
  return 0
}

proc csc_root {parent_name index} {
  upvar $parent_name parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Connected groups of items at each metal step of the deck: step k joins metals 1 to k and the vias between
# them. Returns a dict of step to a dict of root to member indices.
proc csc_components {items} {
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set result {}
  for {set step 1} {$step <= 7} {incr step} {
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $items $i 1] != $step} {
        continue
      }
      for {set j 0} {$j < $count} {incr j} {
        if {$j != $i && [lindex $items $j 1] <= $step && [csc_items_touch [lindex $items $i] [lindex $items $j]]} {
          set parent([csc_root parent $i]) [csc_root parent $j]
        }
      }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $items $i 1] <= $step} {
        dict lappend groups [csc_root parent $i] $i
      }
    }
    dict set result $step $groups
  }
  return $result
}

# Diffusion flag, metal area of the step's layer and gate area (um2) of one group, with what each lane pin
# in it brings from inside the lane
proc csc_group_sums {items members step pin_steps} {
  global pin_gate
  set diffusion 0
  set area 0.0
  set gate 0.0
  foreach index $members {
    lassign [lindex $items $index] low - item_area - - kind object
    switch -- $kind {
      wire {
        if {$low == $step} {
          set area [expr {$area + $item_area / 1e6}]
        }
      }
      diffusion {
        set diffusion 1
      }
      gate {
        set mterm [$object getMTerm]
        set gate [expr {$gate + $pin_gate([[$mterm getMaster] getName]/[$mterm getName])}]
      }
      block {
        set pin [[$object getMTerm] getName]
        if {[dict exists $pin_steps $pin]} {
          lassign [dict get $pin_steps $pin $step] inner_diffusion inner_area inner_gate
          set diffusion [expr {$diffusion || $inner_diffusion}]
          set area [expr {$area + $inner_area}]
          set gate [expr {$gate + $inner_gate}]
        }
      }
    }
  }
  return [list $diffusion $area $gate]
}

# What a lane's output pin brings at each step: the group of its own port inside the lane
proc csc_pin_steps {bterm} {
  set items [csc_net_items [$bterm getNet]]
  set components [csc_components $items]
  set steps [dict create]
  for {set step 1} {$step <= 7} {incr step} {
    dict set steps $step {0 0.0 0.0}
    dict for {root members} [dict get $components $step] {
      if {"port" in [lmap index $members {lindex $items $index 5}]} {
        dict set steps $step [csc_group_sums $items $members $step {}]
      }
    }
  }
  return $steps
}

# Every gate of a net with its ratio at each step, their sum, and the first step at which the gate reaches a
# lane pin
proc csc_gate_ratios {net pin_steps} {
  set items [csc_net_items $net]
  set components [csc_components $items]
  set result {}
  foreach gate_index [lsearch -all -index 5 $items gate] {
    set total 0.0
    set ratios {}
    set reach 0
    for {set step 1} {$step <= 7} {incr step} {
      dict for {root members} [dict get $components $step] {
        if {$gate_index ni $members} {
          continue
        }
        lassign [csc_group_sums $items $members $step $pin_steps] diffusion area gate
        set ratio [expr {$diffusion || $gate == 0 ? 0.0 : $area / $gate}]
        set total [expr {$total + $ratio}]
        lappend ratios $ratio
        if {!$reach && "block" in [lmap index $members {lindex $items $index 5}]} {
          set reach $step
        }
      }
    }
    lappend result [list [lindex $items $gate_index 6] $total $ratios $reach]
  }
  return $result
}

proc csc_lane_driven {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# Top gates on nets from lane outputs, as {net iterm total ratios reach}
proc csc_lane_gates {pin_steps} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![csc_lane_driven $net]} {
      continue
    }
    foreach row [csc_gate_ratios $net $pin_steps] {
      lappend rows [list $net {*}$row]
    }
  }
  return [lsort -real -decreasing -index 2 $rows]
}

proc csc_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc csc_ratio_text {row} {
  global layer_names
  lassign $row net iterm total ratios reach
  set steps {}
  foreach ratio $ratios level [dict keys $layer_names] {
    if {$ratio > 0.05} {
      lappend steps "[dict get $layer_names $level] [format %.1f $ratio]"
    }
  }
  set reached [expr {$reach ? "reaches the lane pin on [dict get $layer_names $reach]" : "reaches no lane pin"}]
  return [format "%-22s %-40s %6.1f  (%s), %s" [$net getName] [csc_pin_name $iterm] $total [join $steps ", "] \
    $reached]
}

# Route of a net: length a layer and vias, then its wire as DEF text
proc csc_route_text {net} {
  global layer_names
  set lengths [dict create]
  set vias [dict create]
  foreach item [csc_net_items $net] {
    lassign $item low - - rect - kind object
    if {$kind eq "wire"} {
      lassign $rect x0 y0 x1 y1
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      dict incr lengths [dict get $layer_names $low] [expr {max($dx, $dy) - min($dx, $dy)}]
    } elseif {$kind eq "via"} {
      dict incr vias $object
    }
  }
  set summary {}
  foreach level [dict keys $layer_names] {
    set name [dict get $layer_names $level]
    if {[dict exists $lengths $name]} {
      lappend summary "$name [format %.2f [expr {[dict get $lengths $name] / 1000.0}]] um"
    }
  }
  dict for {name count} $vias {
    lappend summary "$count $name"
  }
  set lines [list "  [join $summary {, }]"]

  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set line ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT} {
      if {$line ne ""} {
        lappend lines $line
      }
      set line "    NEW [[$decoder getLayer] getName]"
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      append line " ( [join [lrange [$decoder getPoint] 0 1]] )"
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      append line " [[$decoder getTechVia] getName]"
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      append line " [[$decoder getVia] getName]"
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      append line " RECT"
    }
  }
  lappend lines $line
  rename $decoder ""
  return [join $lines \n]
}

# Lane pins as the strict deck sees them, from the lane's own database
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(CSC_LANE_RESULTS)/6_final.odb
set pin_steps [dict create]
foreach bterm [[[$lane_db getChip] getBlock] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    dict set pin_steps [$bterm getName] [csc_pin_steps $bterm]
  }
}
odb::dbDatabase_destroy $lane_db

# Gates over the limit
set rows [csc_lane_gates $pin_steps]
set nets [lsort -unique [lmap row $rows {[lindex $row 0] getName}]]
set selected [lmap row $rows {
  if {[lindex $row 2] <= $ratio_limit} continue
  set row
}]
puts $record "Strict antenna estimate of the top's gates on nets from lane outputs, against the deck's $ratio_limit"
puts $record "Lane output pins [dict size $pin_steps], nets from them [llength $nets],\
  gates on those nets [llength $rows]"
puts $record "\nOver the limit"
foreach row $selected {
  puts $record "  [csc_ratio_text $row]"
}
puts $record "Highest of the others"
foreach row [lrange $rows [llength $selected] [expr {[llength $selected] + 4}]] {
  puts $record "  [csc_ratio_text $row]"
}
utl::report "Top ECO: [llength $selected] gates over $ratio_limit of [llength $rows] on nets from lane outputs"

if {![llength $selected]} {
  puts $record "\nNo change"
  close $record
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  return
}

source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental
set signatures_before [csc_wire_signatures]

set copies [csc_copy_wires]
set jump_nets [dict create]
foreach row $selected {
  dict lappend jump_nets [[lindex $row 0] getName] [lindex $row 1]
}
puts $record "\nRoute before"
dict for {name iterms} $jump_nets {
  set net [$block findNet $name]
  puts $record "$name\n[csc_route_text $net]"
  $net setDoNotTouch 0
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Guides of the jump
# The global route's guides are kept, except that Metal4 and below keep out of the ring of gcells around the
# gate. A guide cut by the ring that reaches the rest of the net at one gcell only shrinks to that gcell,
# where a Metal5 guide begins. It ends in the gate's gcell, which holds a stack from Metal1 to Metal5, so the
# gate meets its net only through Metal5.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [csc_box [$block getDieArea]]

proc csc_span {lines value end} {
  set index [expr {[llength [lmap line $lines { if {$line > $value} break; set line }]] - 1}]
  set next [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $end}]
  return [list [lindex $lines $index] $next]
}

proc csc_interiors_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc csc_inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

proc csc_um_box {box} {
  global dbu
  return "([join [lmap value $box {format %.2f [expr {$value / double($dbu)}]}] {, }])"
}

# Parts of a straight guide outside a box
proc csc_clip {guide box} {
  lassign $box bx0 by0 bx1 by1
  lassign $guide layer via_layer gx0 gy0 gx1 gy1
  set pieces {}
  if {$gx1 - $gx0 >= $gy1 - $gy0} {
    foreach {x0 x1} [list $gx0 [expr {min($gx1, $bx0)}] [expr {max($gx0, $bx1)}] $gx1] {
      if {$x1 > $x0} {
        lappend pieces [list $layer $via_layer $x0 $gy0 $x1 $gy1 {*}[lrange $guide 6 end]]
      }
    }
  } else {
    foreach {y0 y1} [list $gy0 [expr {min($gy1, $by0)}] [expr {max($gy0, $by1)}] $gy1] {
      if {$y1 > $y0} {
        lappend pieces [list $layer $via_layer $gx0 $y0 $gx1 $y1 {*}[lrange $guide 6 end]]
      }
    }
  }
  return $pieces
}

proc csc_guides_text {guides} {
  return [join [lmap guide $guides {
    format {%s/%s %s} [lindex $guide 0] [lindex $guide 1] [csc_um_box [lrange $guide 2 5]]
  }] {; }]
}

proc csc_guide_levels {guide} {
  set tech [ord::get_db_tech]
  return [lmap name [lrange $guide 0 1] {[$tech findLayer $name] getRoutingLevel}]
}

proc csc_jump_guides {net iterm} {
  global grid_x grid_y die jump_level layer_names record
  set pin [csc_box [$iterm getBBox]]
  lassign $pin px0 py0 px1 py1
  set cx [expr {($px0 + $px1) / 2}]
  set cy [expr {($py0 + $py1) / 2}]
  lassign [csc_span $grid_x $cx [lindex $die 2]] x0 x1
  lassign [csc_span $grid_y $cy [lindex $die 3]] y0 y1
  set cell [list $x0 $y0 $x1 $y1]
  lassign [csc_span $grid_x [expr {$x0 - 1}] $x0] ring_x0
  lassign [csc_span $grid_y [expr {$y0 - 1}] $y0] ring_y0
  lassign [csc_span $grid_x $x1 [lindex $die 2]] - ring_x1
  lassign [csc_span $grid_y $y1 [lindex $die 3]] - ring_y1
  set ring [list $ring_x0 $ring_y0 $ring_x1 $ring_y1]

  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] {*}[csc_box [$guide getBox]] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set kept {}
  set cut {}
  foreach guide $guides {
    set box [lrange $guide 2 5]
    if {[tcl::mathfunc::max {*}[csc_guide_levels $guide]] >= $jump_level || [csc_inside $box $cell]
        || ![csc_interiors_overlap $box $ring]} {
      lappend kept $guide
    } else {
      lappend cut {*}[csc_clip $guide $ring]
    }
  }

  # A cut guide that meets the rest at one gcell shrinks to it.
  set landings {}
  set pieces {}
  foreach piece $cut {
    lassign [csc_guide_levels $piece] level via_level
    set meets {}
    foreach other [concat $kept $pieces [lrange $cut [expr {[lsearch -exact $cut $piece] + 1}] end]] {
      lassign [csc_guide_levels $other] other_level other_via
      if {abs($other_level - $level) > 1 && abs($other_via - $level) > 1} {
        continue
      }
      lassign [lrange $piece 2 5] ax0 ay0 ax1 ay1
      lassign [lrange $other 2 5] bx0 by0 bx1 by1
      set meet [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
        [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
      if {[lindex $meet 0] < [lindex $meet 2] && [lindex $meet 1] < [lindex $meet 3]} {
        lappend meets $meet
      }
    }
    set meets [lsort -unique $meets]
    if {[llength $meets] == 1} {
      set landing [lindex $meets 0]
      lappend pieces [list {*}[lrange $piece 0 1] {*}$landing {*}[lrange $piece 6 end]]
      lappend landings [list $landing $level]
    } elseif {[llength $meets] > 1} {
      lappend pieces $piece
    }
  }
  if {[llength $landings] != 1} {
    error "top ECO: [csc_pin_name $iterm] has [llength $landings] places where its net lands beside the gate,\
      against one expected"
  }
  lassign [lindex $landings 0] landing landing_level
  lassign $landing lx0 ly0 lx1 ly1
  if {$ly0 != $y0 || $ly1 != $y1} {
    error "top ECO: [csc_pin_name $iterm] is reached from gcell [csc_um_box $landing], not in the gate's row"
  }

  # Via stacks in the landing and the gate's gcells, and the Metal5 bridge
  set added {}
  for {set level $landing_level} {$level < $jump_level} {incr level} {
    lappend added [list [dict get $layer_names $level] [dict get $layer_names [expr {$level + 1}]] {*}$landing 0 0 0]
  }
  for {set level 1} {$level < $jump_level} {incr level} {
    lappend added [list [dict get $layer_names $level] [dict get $layer_names [expr {$level + 1}]] {*}$cell 0 0 0]
  }
  set jump_layer [dict get $layer_names $jump_level]
  lappend added [list $jump_layer $jump_layer [expr {min($lx0, $x0)}] $y0 [expr {max($lx1, $x1)}] $y1 0 0 0]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set tech [ord::get_db_tech]
  foreach guide [concat $kept $pieces $added] {
    lassign $guide layer via_layer gx0 gy0 gx1 gy1 congested term jumper
    set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested]
    $created setIsConnectedToTerm $term
    $created setIsJumper $jumper
  }
  puts $record [format "%s: gate in gcell %s, ring %s; net lands in gcell %s on %s, %s guide to the gate" \
    [csc_pin_name $iterm] [csc_um_box $cell] [csc_um_box $ring] [csc_um_box $landing] \
    [dict get $layer_names $landing_level] $jump_layer]
  puts $record "  guides before: [csc_guides_text $guides]"
  puts $record "  guides after: [csc_guides_text [concat $kept $pieces $added]]"
}

# Self-test: routed on the global route's own guides, the net must fail the check after the route.
puts $record "\nChanges"
dict for {name iterms} $jump_nets {
  foreach iterm $iterms {
    if {[env_var_exists_and_non_empty CSC_ECO_SELF_TEST]} {
      puts $record "[csc_pin_name $iterm]: self-test, guides of the global route kept"
      continue
    }
    csc_jump_guides [$block findNet $name] $iterm
  }
}

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {[catch {csc_eco_route $drc_report $signatures_before $copies [dict keys $jump_nets]} result]} {
  close $record
  error "top ECO: $result"
}
lassign $result changed restored violation_count

# Each changed net on its new wire
puts $record "\nRoute after"
dict for {name iterms} $jump_nets {
  puts $record "$name\n[csc_route_text [$block findNet $name]]"
}
set after [csc_lane_gates $pin_steps]
puts $record "\nStrict antenna estimate after"
foreach name [dict keys $jump_nets] {
  foreach row $after {
    if {[[lindex $row 0] getName] eq $name} {
      puts $record "  [csc_ratio_text $row]"
    }
  }
}
set still [lmap row $after {
  if {[lindex $row 2] <= $ratio_limit} continue
  csc_pin_name [lindex $row 1]
}]
set early [lmap row $after {
  if {[[lindex $row 0] getName] ni [dict keys $jump_nets] || [lindex $row 4] >= $jump_level} continue
  csc_pin_name [lindex $row 1]
}]
if {[llength $still] || [llength $early]} {
  close $record
  error "top ECO: over the limit after the route: [join $still {, }]; reaching the lane below\
    [dict get $layer_names $jump_level]: [join $early {, }]"
}

puts $record "\nNets routed again: [dict size $jump_nets] by the change,\
  [llength $changed] with new shapes after the router"
puts $record [join [lsort $changed] \n]
puts $record "Nets given their old wire back: $restored (same shapes, TAPER flags dropped by the router)"
puts $record "Router violations: $violation_count, none on nets with a new wire"

# Antenna repair would add diodes, so the count is only reported, and the sign-off judges it.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts $record "Nets over an antenna ratio after routing: $antenna_nets"
close $record
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
