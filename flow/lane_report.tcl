# Link lane margins, one corner

set corner $::env(CORNER)
set report_file $::env(LANE_REPORT)

# Read one corner, the layout and its wires
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set spef_file [file rootname $report_file].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# Find each link's worst lane path at setup and hold
set channel [open $report_file w]
puts $channel "Link lanes, mode $::env(MODE), corner $corner, parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne {} ? $::env(SPEF) : {extracted here}}]"
puts $channel [format "%-6s %10s %10s  %s" Link Setup Hold "Worst setup endpoint"]
foreach link {0 1 2 3 4 5} {
    set ports [get_ports link${link}_data*]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -from $ports -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} { error "lane_report: no $delay path from the lanes of link $link" }
        lappend slacks [get_property $path slack]
        if {$delay eq "max"} { set endpoint [get_full_name [get_property $path endpoint]] }
    }
    puts $channel [format "%-6s %10.3f %10.3f  %s" link$link {*}$slacks $endpoint]
    puts [format "lane_report: %s %s link%d setup %.3f hold %.3f" $::env(MODE) $corner $link {*}$slacks]
}
close $channel
