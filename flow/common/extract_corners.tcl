# Extraction with one SPEF a corner
# The kit's rules are nominal, so the slow and fast corners scale the capacitance as the timing runs do.
proc csc_extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/${stem}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set spef [read $handle]
  close $handle
  set handle [open $::env(CSC_FLOW_DIR)/common/corner_scales]
  set scales [read $handle]
  close $handle
  foreach corner {slow fast} {
    set scale [dict get $scales $corner]
    set handle [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
    close $handle
  }
}
