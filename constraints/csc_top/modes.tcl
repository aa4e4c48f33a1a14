# Top test modes

# Scan controls
set scan_mode_value [expr {$timing_mode in {shift capture}}]
set scan_enable_value [expr {$timing_mode eq "shift"}]

# In mode flow both stay free, so that hold repair covers the shift paths and the test enables.
if {$timing_mode ne "flow"} {
    # The tester holds scan_mode for the whole test. It holds the reset synchronizers released and sets the clock gates' test enable.
    set_case_analysis $scan_mode_value [get_ports scan_mode]

    # scan_en is held by the tester, high in shift and low in every other mode.
    set_case_analysis $scan_enable_value [get_ports scan_en]
}

# SRAM BIST enable
# The macros are seen here only when the lanes are read flat. Timed with hardened lanes, the top
# has no SRAM instance and the lanes' own models carry the mode.
set sram_bist_enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] -filter "name == A_BIST_EN"]
if {[llength $sram_bist_enable_pins]} {
    # The BIST enable comes from a register in each lane, so the mode is set on the macros' pins. It puts every bank on its BIST port in mbist and on its functional port otherwise.
    set_case_analysis [expr {$timing_mode eq "mbist"}] $sram_bist_enable_pins
}
