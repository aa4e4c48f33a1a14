# Damaged copy of a lane with spares, for the floorplan check to reject: the last spare group and its tie nets removed
read_db $::env(CSC_SOURCE)
set block [ord::get_db_block]
set last -1
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set last [expr {max($last, $group)}]
  }
}
if {$last < 0} {
  error "no spare group in $::env(CSC_SOURCE)"
}

# The group's cells and tie nets are dont_touch, and odb refuses to destroy or disconnect them until it is cleared.
set nets [lmap net [$block getNets] {
  expr {[string match "spare_${last}_*" [$net getName]] ? $net : [continue]}
}]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match "spare_${last}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
utl::report "Removed spare group $last"
write_db $::env(CSC_TARGET)
