# Port buffers beside their pins
# The east column is fenced, so global placement keeps the buffers of the east pins out of it
# and leaves them in the channels. Each port buffer of the west and east pins goes beside its pin,
# at the pin's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {input[0-9]*} [$inst getName]] && ![string match {output[0-9]*} [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {[$pin xMax] <= [$core xMin]} {
      $inst setLocation [expr {[$core xMin] + round(2.0 * $dbu)}] $y
    } elseif {[$pin xMin] >= [$core xMax]} {
      $inst setLocation [expr {[$core xMax] - round(2.0 * $dbu) - $width}] $y
    } else {
      continue
    }
    incr moved
  }
}
utl::report "Port buffers moved beside their pins: $moved"
