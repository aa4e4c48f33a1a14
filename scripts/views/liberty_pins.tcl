# Pins of one cell in each Liberty view (run with sta)

set cell_name $::env(VIEWS_CELL)
set known {}
proc added_libraries {} {
    set added {}
    foreach library [get_libs -quiet *] {
        if {[get_name $library] ni $::known} { lappend added [get_name $library] }
    }
    lappend ::known {*}$added
    return $added
}

foreach file $::env(VIEWS_LIBERTY) {
    set failed [catch { read_liberty $file } message]
    set added [added_libraries]
    if {$failed} {
        puts "VIEWS LIBERTY $file unread [string map {\n { }} $message]"
        continue
    }
    if {[llength $added] != 1} {
        puts "VIEWS LIBERTY $file unread it added [llength $added] libraries to the session"
        continue
    }

    set library_name [lindex $added 0]
    if {[get_lib_cells -quiet $library_name/$cell_name] eq ""} {
        puts "VIEWS LIBERTY $file library $library_name no_cell"
        continue
    }
    puts "VIEWS LIBERTY $file library $library_name cell"
    foreach pin [get_lib_pins -quiet $library_name/$cell_name/*] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        puts "VIEWS PIN $file [get_name $pin] [get_property $pin direction]"
    }
}
exit 0
