# Top exceptions: asynchronous resets and clock crossings

# pix_rst_n
# pix_rst_n is asserted asynchronously and released through the pixel reset synchronizer, so we bound it by one pix_clk period and leave out hold.
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] -to [get_clocks pix_clk] $pixel_period

# Hold does not apply to the asynchronous pix_rst_n, which is bounded above.
set_false_path -hold -from [get_ports pix_rst_n]

# fab_rst_n
# fab_rst_n is asserted asynchronously, released through the fabric reset synchronizer, and also read raw by the AHB-Lite slave, so we bound it by one fab_clk period.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks fab_clk] $fabric_period

# Hold does not apply to the asynchronous fab_rst_n, which is bounded above.
set_false_path -hold -from [get_ports fab_rst_n]

# trst_n
# trst_n is asserted asynchronously, without tck, and released through the TAP's reset synchronizer, so we bound it by one tck period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks tck] $tap_period

# Hold does not apply to the asynchronous trst_n, which is bounded above.
set_false_path -hold -from [get_ports trst_n]

# Fabric and pixel crossings
# In shift both clocks come from one waveform and the chains cross between their trees, so these
# crossings are timed as ordinary paths there.
if {$timing_mode ne "shift"} {
    # Every crossing into pix_clk ends in a synchronizer or held data qualified by one, so one pix_clk period bounds it and keeps a toggle behind the data it qualifies.
    set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk] $pixel_period

    # Hold does not apply between the asynchronous fab_clk and pix_clk.
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]

    # Every crossing into fab_clk ends in a synchronizer or held data qualified by one, so one fab_clk period bounds it and keeps a toggle behind the data it qualifies.
    set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk] $fabric_period

    # Hold does not apply between the asynchronous pix_clk and fab_clk.
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
}

# TAP and pixel crossings
# Every crossing into pix_clk from the TAP ends in a synchronizer or held data qualified by one, so one pix_clk period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pix_clk] $pixel_period

# Hold does not apply between the asynchronous tck and pix_clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks pix_clk]

# Every crossing into tck from the pixel side ends in a synchronizer or held status qualified by one, so one tck period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks tck] $tap_period

# Hold does not apply between the asynchronous pix_clk and tck.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks tck]
