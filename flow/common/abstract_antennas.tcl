# Antenna areas of a hardened block's pins, written into its abstract
# write_abstract_lef gives the pins no antenna values, so the level above could not see the gates behind an
# input pin. Each pin gets the gate and diffusion areas of the cell pins on its net inside the block, taken
# from the cells' own LEF, so that the router, its repair and the antenna check of the level above judge the
# nets that cross the edge.

proc csc_cell_antenna_areas {paths} {
  set areas [dict create]
  foreach path $paths {
    set handle [open $path]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $macro ne ""} {
        set pin $name
      } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set sum $value
        if {[dict exists $areas $macro $pin $kind]} {
          set sum [expr {$sum + [dict get $areas $macro $pin $kind]}]
        }
        dict set areas $macro $pin $kind $sum
      }
    }
    close $handle
  }
  return $areas
}

proc csc_abstract_antennas {lef cell_lefs} {
  set areas [csc_cell_antenna_areas $cell_lefs]
  set block [ord::get_db_block]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[dict exists $areas {*}$key GATE]} {
        set gate [expr {$gate + [dict get $areas {*}$key GATE]}]
      }
      if {[dict exists $areas {*}$key DIFF]} {
        set diff [expr {$diff + [dict get $areas {*}$key DIFF]}]
      }
    }
    dict set pins [$bterm getName] [list $gate $diff]
  }

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set output {}
  set pin ""
  set gates 0
  set diffusions 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pins $pin]} {
      lassign [dict get $pins $pin] gate diff
      if {$diff > 0} {
        lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
        incr diffusions
      }
      if {$gate > 0} {
        lappend output "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
        incr gates
      }
      set pin ""
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
  utl::report "Abstract antennas: $gates pins with gate area, $diffusions with diffusion area, of [dict size $pins] signal pins"
}
