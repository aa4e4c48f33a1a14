# Scan flops in place of plain flops
# This must run before the power grid is built, since scan_replace crashes on IHP once the grid exists.
# Flops named by CSC_SCAN_EXCLUDE (the TAP, which keeps working in every mode) stay plain: scan_replace
# passes over cells marked dont-touch.
set block [ord::get_db_block]
set excluded {}
if {[info exists ::env(CSC_SCAN_EXCLUDE)]} {
  set excluded $::env(CSC_SCAN_EXCLUDE)
}

set plain {}
set kept {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
    continue
  }
  set exclude 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set exclude 1
    }
  }
  if {$exclude} {
    $inst setDoNotTouch 1
    lappend kept $inst
  } else {
    lappend plain $inst
  }
}

scan_replace

foreach inst $kept {
  $inst setDoNotTouch 0
}

# Scan enables hang on the scan_en port until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain_after 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr plain_after
  } elseif {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
  }
}

utl::report "Scan flops: $swapped swapped of [llength $plain], [llength $kept] kept plain"
if {$swapped != [llength $plain] || $plain_after != [llength $kept]} {
  error "scan swap incomplete: $plain_after plain flops where [llength $kept] should stay"
}
