# Scan flops in place of plain flops
# This must run before the power grid is built, since scan_replace crashes on IHP once the grid exists.
set block [ord::get_db_block]
set plain_before 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_before
  }
}

scan_replace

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

utl::report "Scan flops: $swapped swapped of $plain_before, $plain_after plain flops left"
if {$plain_after > 0 || $swapped != $plain_before} {
  error "scan swap incomplete: $plain_after plain flops left"
}
