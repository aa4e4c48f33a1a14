# Spare cells for metal-only ECOs
# Added on the globally placed design, after the scan chains are stitched, so that no spare joins a chain.
# Detailed placement then gives them rows beside the logic they serve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Group contents: a small control fix from the gates, two data bits from the XORs, muxes and flops, and a
# diode for the antenna of an ECO's new wire
set spare_cells {
  inv_2 2
  nand2_1 2
  nor2_1 2
  a21oi_1 1
  xor2_1 2
  mux2_1 2
  dfrbp_1 2
  buf_2 1
  antennanp 1
}

# Tie nets, each within the kit's fanout limit of 8. Flops hold in reset with their clock low. The diode
# waits on the muxes' tie net for an ECO that joins a spare to a long wire.
set tie_loads {
  high {inv_2 A buf_2 A mux2_1 S}
  low_gates {nand2_1 A nand2_1 B nor2_1 A nor2_1 B}
  low_data {a21oi_1 A1 a21oi_1 A2 a21oi_1 B1 xor2_1 A xor2_1 B}
  low_mux {mux2_1 A0 mux2_1 A1 antennanp A}
  low_flops {dfrbp_1 D dfrbp_1 CLK dfrbp_1 RESET_B}
}

# Regions, found from the rows and the hardened blocks
# A lane's rows all lie below its macro row. At the top the west column runs beside the lanes, and the
# east column and the control island are the fences that the floorplan made.
proc csc_box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set regions {}
if {[llength [$block getRegions]] == 0} {
  set rows [$block getRows]
  set area [csc_box_um [[lindex $rows 0] getBBox]]
  foreach row $rows {
    lassign [csc_box_um [$row getBBox]] x0 y0 x1 y1
    lassign $area a0 b0 a1 b1
    set area [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
  }
  lappend regions logic $area
} else {
  lassign [csc_box_um [$block getCoreArea]] core_x0 core_y0
  set lanes_x0 Inf
  set lanes_y1 0
  foreach inst $blocks {
    lassign [csc_box_um [$inst getBBox]] x0 y0 x1 y1
    set lanes_x0 [expr {min($lanes_x0, $x0)}]
    set lanes_y1 [expr {max($lanes_y1, $y1)}]
  }
  set west_x1 $core_x0
  foreach row [$block getRows] {
    lassign [csc_box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 <= $lanes_x0 && $y1 <= $lanes_y1} {
      set west_x1 [expr {max($west_x1, $x1)}]
    }
  }
  lappend regions west_column [list $core_x0 $core_y0 $west_x1 $lanes_y1]
  foreach name {east_column control_island} {
    set fence [$block findRegion $name]
    if {$fence eq "NULL"} {
      error "spare cells: no fence named $name"
    }
    lappend regions $name [csc_box_um [lindex [$fence getBoundaries] 0]]
  }
}

# Logic cells for the occupancy of each tile
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    lassign [$inst getLocation] x y
    lappend logic [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Tiles at most 300 um a side, so that any cell is within 300 um of route of its tile's centre.
# A tile with at least 25 logic cells gets a group at its centre. Every other tile that holds logic gets one
# too, unless a group already lies within 300 um of every point of it. A tile without logic at global
# placement gets none: in release 2.0 the control island's empty tiles were still empty after routing.
set tile_limit 300.0
set tile_cells 25
set spare_reach 300.0
set tiles {}
set shapes [dict create]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $tile_limit))}]
  set tile_rows [expr {int(ceil(($y1 - $y0) / $tile_limit))}]
  set width [expr {($x1 - $x0) / $columns}]
  set height [expr {($y1 - $y0) / $tile_rows}]
  dict set shapes $name [list $columns $tile_rows $width $height $x0 $y0 $x1 $y1]
  for {set j 0} {$j < $tile_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set tx0 [expr {$x0 + $i * $width}]
      set ty0 [expr {$y0 + $j * $height}]
      set inside 0
      foreach point $logic {
        lassign $point x y
        if {$x >= $tx0 && $x < $tx0 + $width && $y >= $ty0 && $y < $ty0 + $height} {
          incr inside
        }
      }
      lappend tiles [list $name $tx0 $ty0 [expr {$tx0 + $width}] [expr {$ty0 + $height}] $inside]
    }
  }
}

proc csc_tile_reached {tile anchors reach} {
  lassign $tile name tx0 ty0 tx1 ty1
  foreach {region x y} $anchors {
    set dx [expr {max(abs($tx0 - $x), abs($tx1 - $x))}]
    set dy [expr {max(abs($ty0 - $y), abs($ty1 - $y))}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

set anchors {}
foreach tile $tiles {
  lassign $tile name tx0 ty0 tx1 ty1 inside
  if {$inside >= $tile_cells} {
    lappend anchors $name [expr {($tx0 + $tx1) / 2}] [expr {($ty0 + $ty1) / 2}]
  }
}
foreach tile $tiles {
  lassign $tile name tx0 ty0 tx1 ty1 inside
  if {$inside > 0 && $inside < $tile_cells && ![csc_tile_reached $tile $anchors $spare_reach]} {
    lappend anchors $name [expr {($tx0 + $tx1) / 2}] [expr {($ty0 + $ty1) / 2}]
    utl::report [format "Spare cells: %s tile (%.1f, %.1f) holds %d logic cells and no group reaches it" \
      $name $tx0 $ty0 $inside]
  }
}

foreach {name shape} $shapes {
  lassign $shape columns tile_rows width height x0 y0 x1 y1
  set count 0
  foreach {region x y} $anchors {
    incr count [expr {$region eq $name}]
  }
  utl::report [format "Spare cells: %s %.1f x %.1f um, %d x %d tiles of %.1f x %.1f um, %d groups" \
    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $columns $tile_rows $width $height $count]
}

# Groups
# Each group stands in one row from its tile's centre, and detailed placement spreads it into free sites.
# Connections are made before dont_touch is set, since odb refuses to connect a dont_touch instance.
proc csc_row_at {y} {
  set block [ord::get_db_block]
  set best ""
  set distance Inf
  foreach row [$block getRows] {
    set gap [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $row
    }
  }
  return $best
}

set spare_count 0
set spare_area 0.0
set group 0
set created {}
foreach {name x y} $anchors {
  set row [csc_row_at [expr {round($y * $dbu)}]]
  set site_width [[$row getSite] getWidth]
  set row_y [[$row getBBox] yMin]
  set cursor [expr {round($x * $dbu) / $site_width * $site_width}]

  set members {}
  foreach {cell copies} $spare_cells {
    set master [$db findMaster sg13g2_$cell]
    for {set k 0} {$k < $copies} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${cell}_$k"]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend members $cell $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_count
    }
  }

  foreach {tie loads} $tie_loads {
    set cell [expr {$tie eq "high" ? "tiehi" : "tielo"}]
    set master [$db findMaster sg13g2_$cell]
    set inst [odb::dbInst_create $block $master "spare_${group}_tie_$tie"]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_count
    set net [odb::dbNet_create $block "spare_${group}_$tie"]
    [$inst findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]] connect $net
    foreach {load pin} $loads {
      foreach {kind member} $members {
        if {$kind eq $load} {
          [$member findITerm $pin] connect $net
        }
      }
    }
    lappend members $cell $inst
    if {$tie ne "low_flops"} {
      $net setDoNotTouch 1
    }
  }
  lappend created {*}$members
  utl::report [format "Spare group %d (%s) at (%.1f, %.1f)" $group $name $x [expr {$row_y / double($dbu)}]]
  incr group
}

global_connect

# A dont_touch flop stops the tree builder, so only the gates and ties are held. The flops' clock is
# tied, so the tree does not see them.
foreach {cell inst} $created {
  if {$cell ne "dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
utl::report [format "Spare cells: %d groups, %d cells, %.0f um2" $group $spare_count $spare_area]
