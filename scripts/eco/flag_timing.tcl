# The neutral flag's setup and hold, and the worst setup through the nets that the ECO's spares load, on a
# lane's sign-off netlist and parasitics (run with sta; SIGNOFF_FOLDER, CORNER slow or fast)
set root [file normalize [file join [file dirname [info script]] ../..]]
set folder $::env(SIGNOFF_FOLDER)
set corner_role $::env(CORNER)
switch -- $corner_role {
    slow { set corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { puts "FLAG ERROR corner '$corner_role' is neither slow nor fast"; exit 2 }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach file [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
    $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} {
        puts "FLAG ERROR missing file $file"
        exit 1
    }
}

suppress_msg 1212
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_verilog $folder/layout/final.v
link_design csc_lane
set ::SIGNOFF_MODE func
read_sdc $root/constraints/csc_lane.sdc
set_propagated_clock [all_clocks]
read_spef $folder/parasitics/$corner.spef

set delay [expr {$corner_role eq "slow" ? "max" : "min"}]
set flag [get_pins -hierarchical u_lattice*neutral_q*/D]
if {[llength $flag] != 1} {
    puts "FLAG ERROR expected one neutral-flag register, found [llength $flag]"
    exit 1
}
set path [lindex [find_timing_paths -to $flag -path_delay $delay] 0]
puts [format "FLAG %s %s slack %.3f ns at %s" $corner_role [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name $flag]]
foreach name {rgb2_q[1] rgb2_q[11] u_lattice/_0056_ u_lattice/_0059_} {
    set net [get_nets $name]
    if {[llength $net] != 1} {
        puts "FLAG ERROR no net $name"
        exit 1
    }
    set path [lindex [find_timing_paths -through $net -path_delay $delay] 0]
    puts [format "FLAG %s %s slack %.3f ns through %s" $corner_role [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] $name]
}
