# Registers late on the built tree
# The tree builder's repair of long clock wires puts buffers into a few branches, and a register hung below
# one arrives late. A port register there (u_input_stage/pipe_empty) came out 1.02 ns after the mean of the
# port registers, against the specification's 0.5 ns of port skew, and hold repair then put ten delay
# cells on its inputs. Each port register more than 0.25 ns after the mean of its clock's port registers
# moves up the tree to the first net whose driver's output arrives no later than that mean, before the
# clock fix-up gives it a leaf buffer of its own.
set block [ord::get_db_block]
set fanout_limit 8
set late_margin 0.25
estimate_parasitics -placement
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

proc csc_rise_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

proc csc_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port registers: those that a data input reaches or that drive an output, as the port budgets count them
set port_registers {}
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[string match scan_* [get_name $port]] || [string match *rst_n [get_name $port]]} continue
  set port
}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set inst [get_cells -of_objects $pin]
  dict set port_registers [get_full_name $inst] 1
}

set moved 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }

  # Rising-edge port registers of the clock, blocks and latches aside
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"
        || ![dict exists $port_registers [[$iterm getInst] getName]]} {
      continue
    }
    set arrival [csc_rise_arrival $name]
    if {$arrival ne ""} {
      lappend sinks [list $iterm $arrival]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]

  foreach sink $sinks {
    lassign $sink iterm arrival
    if {$arrival <= $mean + $late_margin} {
      continue
    }
    set net [$iterm getNet]
    set target ""
    while 1 {
      set driver [csc_net_driver $net]
      if {$driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {$input eq "NULL" || [$buffer findITerm X] eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set upper [csc_net_driver $net]
      if {$upper eq "" || [llength [$net getITerms]] >= $fanout_limit + 1} {
        continue
      }
      set upper_arrival [csc_rise_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]
      if {$upper_arrival ne "" && $upper_arrival <= $mean} {
        set target $net
        break
      }
    }
    if {$target eq ""} {
      utl::report [format "Late register %s: %.3f ns against a mean of %.3f ns, no earlier net found" \
        [[$iterm getInst] getName] $arrival $mean]
      continue
    }
    utl::report [format "Late register %s: %.3f ns against a mean of %.3f ns, moved to %s" \
      [[$iterm getInst] getName] $arrival $mean [$target getName]]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
utl::report "Late registers moved up the tree: $moved"
