# Flat timing of csc_top with its four lanes, one mode and one corner a session (run with sta)

# Inputs
set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set mode [setting SIGNOFF_MODE func]
set corner_role [setting FLAT_CORNER slow]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set unannotated_limit_pct [setting FLAT_UNANNOTATED_PCT 2.0]
set clock_kind [setting FLAT_CLOCKS propagated]
if {$clock_kind ni {propagated ideal}} { puts "FLAT ERROR clocks '$clock_kind' are neither propagated nor ideal"; exit 2 }

switch -- $corner_role {
    slow { set corner slow_1p08V_125C }
    fast { set corner fast_1p32V_m40C }
    default { puts "FLAT ERROR corner '$corner_role' is neither slow nor fast"; exit 2 }
}
set revision [setting FLAT_LIBERTY_REVISION 0.1.3]

set top_netlist [setting FLAT_TOP_NETLIST $root/build/signoff/csc_top/layout/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST $root/build/signoff/csc_lane/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/signoff/csc_top/parasitics/$corner.spef]
set lane_spef [setting FLAT_LANE_SPEF $root/build/signoff/csc_lane/parasitics/$corner.spef]
# With the lane's Liberty view in place of its netlist, the session times the top as its own sign-off does.
set lane_liberty [setting FLAT_LANE_LIBERTY ""]
set sdc [setting FLAT_SDC $root/constraints/csc_top.sdc]
set report_folder [setting FLAT_REPORTS $root/build/flat_timing/${mode}_$corner_role]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FLAT FAIL $message"
}

# Every input must exist before anything is read, so that a missing file is named as such.
if {$lane_liberty ne ""} {
    set session_files [list $lane_liberty $top_netlist $top_spef $sdc]
} else {
    set session_files [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc]
}
foreach file $session_files {
    if {![file readable $file]} { fail "missing file $file" }
}
if {[llength $failures]} {
    puts "FLAT RESULT FAIL mode $mode corner $corner_role revision $revision"
    exit 1
}

# Libraries and netlists
# The standard cells are the flow platform's revision 0.1.3 unless FLAT_LIBERTY_REVISION names the kit's 0.1.4.
source $root/scripts/corner_liberty.tcl
source $root/scripts/parasitic_annotation.tcl
suppress_msg 1212
if {[catch { csc_corner_liberty $corner_role $revision } libraries]} {
    fail "liberty: $libraries"
    puts "FLAT RESULT FAIL mode $mode corner $corner_role revision $revision"
    exit 1
}
file mkdir $report_folder
puts "FLAT INPUT mode $mode corner $corner clocks $clock_kind revision $revision"
foreach {label file} [list cell_library [lindex $libraries 0] sram_library [lindex $libraries 1] lane_liberty $lane_liberty \
    top_netlist $top_netlist lane_netlist $lane_netlist top_spef $top_spef lane_spef $lane_spef sdc $sdc] {
    puts "FLAT INPUT $label $file"
}
if {$lane_liberty ne ""} {
    read_liberty $lane_liberty
} else {
    read_verilog $lane_netlist
}
read_verilog $top_netlist
# A module or cell that is not found leaves the design unlinked with only a warning, so the result is tested.
if {[catch { link_design -no_black_boxes csc_top } message]} {
    fail "link: $message"
} elseif {![sta::network_is_linked]} {
    fail "link: csc_top did not link, since a module or cell was not found (warning 199 above)"
}
if {[llength $failures]} {
    puts "FLAT RESULT FAIL mode $mode corner $corner_role revision $revision"
    exit 1
}

# Each lane must be the lane's netlist, or its Liberty cell where that view is read.
foreach instance $lane_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        fail "no instance $instance in csc_top"
    } elseif {$lane_liberty ne ""} {
        if {[get_property $cell ref_name] ne "csc_lane" || [get_property $cell liberty_cell] eq ""} {
            fail "$instance is not the lane's Liberty cell"
        }
    } elseif {![get_property $cell is_hierarchical]} {
        fail "$instance is a leaf cell ([get_property $cell ref_name]), not the lane's netlist"
    }
}
set leaf_cells [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"]
set unlinked [lsearch -all -inline -not [lmap cell $leaf_cells { expr {[get_property $cell liberty_cell] ne ""} }] 1]
if {[llength $unlinked]} { fail "[llength $unlinked] leaf instances have no Liberty cell" }
puts "FLAT INFO leaf_instances [llength $leaf_cells]"

# Parasitics
# A sign-off SPEF of a flat layout may use '|' as its divider and keep '/' inside names. The reader
# matches those names to the netlist's escaped ones while the session's divider stays '/'.
proc read_parasitics {} {
    if {[catch {
        read_spef $::top_spef
        if {$::lane_liberty eq ""} {
            foreach instance $::lane_instances { read_spef -path $instance $::lane_spef }
        }
    } message]} {
        fail "spef: $message"
        puts "FLAT RESULT FAIL mode $::mode corner $::corner_role revision $::revision"
        exit 1
    }
}
read_parasitics

# Constraints
# The variables are set as sign-off sets them, and the clocks are the built trees.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner_role] {
    set ::$name $value
    set ::env($name) $value
}
# Ideal clocks serve only a database placed before its tree, and the verdict says so.
if {$clock_kind eq "propagated"} { set ::clock_tree_built 1 }
cd $root
source $sdc
if {$clock_kind eq "propagated"} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's loads reach a net's reduced model only when its parasitics are read again.
read_parasitics

# Annotation
with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
set annotation_file [open $report_folder/annotation.rpt w]
puts $annotation_file $annotation_text
close $annotation_file
lassign [csc_annotation_counts $annotation_text] unannotated unloaded count_lines
if {$count_lines != 2} { fail "report_parasitic_annotation gave no counts; see $report_folder/annotation.rpt" }
set unannotated [expr {$unannotated - $unloaded}]
set drivers [expr {[csc_driver_count] - $unloaded}]
set unannotated_pct [expr {$drivers ? 100.0 * $unannotated / $drivers : 100.0}]
puts [format "FLAT INFO unannotated_drivers %d of %d (%.2f%%), besides %d outputs with no net" $unannotated $drivers $unannotated_pct $unloaded]
if {$unannotated_pct > $unannotated_limit_pct} {
    fail [format "%.2f%% of drivers have no parasitics, more than %.1f%%" $unannotated_pct $unannotated_limit_pct]
}

# Whole block
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FLAT SLACK mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $mode $corner_role $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} { fail [format "setup slack %.3f ns" $setup_wns] }
if {$hold_wns < 0} { fail [format "hold slack %.3f ns" $hold_wns] }
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} > $report_folder/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} > $report_folder/hold.rpt

# Hold endpoints under a slack, for the top's routed repair
# The last line counts the endpoints, so that a cut-off list is seen as such.
set endpoint_file [setting FLAT_ENDPOINTS ""]
if {$endpoint_file ne ""} {
    set endpoint_limit [setting FLAT_ENDPOINT_SLACK 0.100]
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $endpoint_limit] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
            dict set slacks $name [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    set handle [open $endpoint_file w]
    dict for {name entry} $slacks {
        puts $handle [format "endpoint\t%s\t%.6f\t%s" $name {*}$entry]
    }
    puts $handle "end\t[dict size $slacks]\t$mode\t$corner_role\t$revision"
    close $handle
    puts [format "FLAT ENDPOINTS %d hold endpoints under %.3f ns in %s" [dict size $slacks] $endpoint_limit $endpoint_file]
}

# Scan links
# Every link keeps the specification's hold margin at the fast corner. The margin is slack, with the SDC's hold
# uncertainty already taken from it, so the worst link's path must show that uncertainty.
source $root/flow/common/scan_links.tcl
set ::csc_scan_link_margin [setting FLAT_SCAN_MARGIN $::csc_scan_link_margin]
set scan_pins [csc_scan_link_pins]
set scan_slacks [csc_scan_link_slacks $scan_pins]

# A chain's first link starts at a scan_in port, whose budget counts from the level's mean clock arrival.
# Read flat, that mean takes in the lanes' registers and moves the reference, so with the lanes' netlists
# such links are listed apart and judged where the lanes are read by their views, as the top's sign-off
# reads them.
set port_links {}
if {$lane_liberty eq ""} {
    set register_links {}
    foreach entry $scan_slacks {
        if {[lindex $entry 1] < $::csc_scan_link_margin + 0.1} {
            set path [lindex [find_timing_paths -to [get_pins [lindex $entry 0]] -path_delay min -group_path_count 1] 0]
            set start [get_full_name [get_property $path startpoint]]
            if {[get_ports -quiet $start] ne ""} {
                lappend port_links [concat $entry $start]
                continue
            }
        }
        lappend register_links $entry
    }
    set scan_slacks $register_links
}
set handle [open $report_folder/scan_links.rpt w]
puts $handle "Scan-link hold slack, mode $mode, corner $corner_role, [llength $scan_slacks] of [llength $scan_pins] links timed"
puts $handle [join [csc_scan_link_histogram $scan_slacks] \n]
foreach entry [lrange $scan_slacks 0 19] {
    puts $handle [format "%8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry $port_links {
    puts $handle [format "%8.3f  %s, from port %s, judged with the lanes' views" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
set timed_links [lmap entry [concat $scan_slacks $port_links] {lindex $entry 0}]
foreach pin $scan_pins {
    if {[get_full_name $pin] ni $timed_links} {
        puts $handle "untimed   [get_full_name $pin]"
    }
}
close $handle
if {![llength $scan_slacks]} {
    fail "no scan link has a hold check"
} else {
    lassign [lindex $scan_slacks 0] worst_link worst_link_slack
    # The report's body runs in a scope of its own.
    with_output_to_variable worst_link_path { report_checks -to [get_pins $::worst_link] -path_delay min -format full_clock }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $worst_link_path -> uncertainty]} {
        fail "no clock uncertainty in the hold path to $worst_link"
        set uncertainty none
    }
    puts [format "FLAT SCAN mode %s corner %s links %d timed %d worst %.3f at %s, %d from ports apart, uncertainty %s in the slack" \
        $mode $corner_role [llength $scan_pins] [llength $scan_slacks] $worst_link_slack $worst_link [llength $port_links] \
        $uncertainty]
    # Outside shift mode, links between clocks that are asynchronous in that mode are not timed.
    set timed_count [expr {[llength $scan_slacks] + [llength $port_links]}]
    if {$mode eq "shift" && $timed_count != [llength $scan_pins]} {
        fail "[expr {[llength $scan_pins] - $timed_count}] scan links have no hold check in shift mode"
    }
    if {$corner_role eq "fast" && $worst_link_slack < $::csc_scan_link_margin} {
        fail [format "scan link %s has %.3f ns of hold slack, under the margin of %.3f ns" $worst_link \
            $worst_link_slack $::csc_scan_link_margin]
    }
}

# Lane boundary
# Groups of lane pins; a path is counted in every group that it passes through.
proc lane_pins {pattern direction} {
    set pins {}
    foreach instance $::lane_instances {
        lappend pins {*}[get_pins -quiet $instance/$pattern -filter "direction == $direction"]
    }
    return $pins
}
set lane_inputs {}
foreach pin [lane_pins * input] {
    if {![regexp {/(adv|pix_clk|scan_in\[\d+\]|scan_en|scan_mode)$} [get_full_name $pin]]} { lappend lane_inputs $pin }
}
set lane_outputs {}
foreach pin [lane_pins * output] {
    if {![regexp {/scan_out\[\d+\]$} [get_full_name $pin]]} { lappend lane_outputs $pin }
}
set boundary [dict create \
    adv [lane_pins adv input] \
    lane_inputs $lane_inputs \
    lane_outputs $lane_outputs \
    scan_into_lane [lane_pins scan_in* input] \
    scan_out_of_lane [lane_pins scan_out* output]]

dict for {group pins} $boundary {
    if {![llength $pins]} {
        fail "no lane pins in the group $group"
        continue
    }
    set slacks {}
    foreach {side label} {max setup min hold} {
        # This OpenSTA crashed in report_checks after find_timing_paths on the same pins, so the report comes first.
        report_checks -through $pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew capacitance fanout} > $report_folder/${group}_$label.rpt
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend slacks $label none
            continue
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        lappend slacks $label [format %.3f $slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts [format "FLAT PATH mode %s corner %s %s %s slack %.3f from %s to %s" $mode $corner_role $group $label $slack $start $end]
    }
    puts "FLAT BOUNDARY mode $mode corner $corner_role $group pins [llength $pins] [join $slacks { }]"
}

# Port skew
# With the lanes' views the level's mean is the top's own, as its sign-off and port budgets take it. The skew is
# listed, not judged here. The derates are lifted for it, so nothing is timed after.
if {$lane_liberty ne ""} {
    source $root/scripts/port_skew.tcl
    set port_skew [csc_port_skew]
    if {![llength $port_skew]} { fail "no port register has a clock arrival" }
    foreach entry $port_skew {
        lassign $entry name registers mean skew pin arrival
        puts [format "FLAT SKEW mode %s corner %s clock %s registers %d mean %.3f skew %.3f at %s (%.3f)" $mode $corner_role \
            $name $registers $mean $skew $pin $arrival]
    }
}

# Verdict
if {[llength $failures]} {
    puts "FLAT RESULT FAIL mode $mode corner $corner_role clocks $clock_kind revision $revision: [join $failures {; }]"
    exit 1
}
puts "FLAT RESULT PASS mode $mode corner $corner_role clocks $clock_kind revision $revision"
exit 0
