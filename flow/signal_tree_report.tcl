# Reset and scan enable trees, one mode and one corner

set report_file $::env(TREE_REPORT)

# Read one corner, the layout and its extracted wires
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file [file rootname $report_file].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# Walk a tree through its buffers and inverters
proc walk_tree {pin depth} {
    global tree
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property [get_property $cell liberty_cell] name]
        foreach edge {rise fall} {
            set slew [get_property $load slew_max_$edge]
            if {[string is double -strict $slew]} { dict set tree slew [expr {max([dict get $tree slew], $slew)}] }
        }
        if {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
            dict incr tree buffers
            walk_tree [get_pins -of_objects $cell -filter "direction==output"] [expr {$depth + 1}]
            continue
        }
        dict incr tree sinks
        dict set tree depth [expr {max([dict get $tree depth], $depth)}]
        foreach edge {rise fall} {
            set arrival [get_property $load arrival_max_$edge]
            if {[string is double -strict $arrival]} { dict set tree latest [expr {max([dict get $tree latest], $arrival)}] }
        }
    }
}

# Report each tree from its root
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    if {[string match *u_bypass [$inst getName]]} {
        lappend roots [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    }
}
set channel [open $report_file w]
puts $channel "Mode $::env(MODE), corner $::env(CORNER), extracted wires; delays from the root pin"
puts $channel [format "%-48s %6s %8s %6s %9s %9s" Root Sinks Buffers Levels "Delay ns" "Slew ns"]
proc report_tree {channel root} {
    global tree
    set tree [dict create buffers 0 sinks 0 depth 0 latest -1e9 slew 0.0]
    walk_tree $root 0
    set start [get_property $root arrival_max_rise]
    if {![string is double -strict $start]} { set start [get_property $root arrival_max_fall] }
    if {![string is double -strict $start]} { error "signal_tree_report: no arrival at [get_full_name $root]" }
    set line [format "%-48s %6d %8d %6d %9.3f %9.3f" [get_full_name $root] [dict get $tree sinks] \
        [dict get $tree buffers] [dict get $tree depth] [expr {[dict get $tree latest] - $start}] [dict get $tree slew]]
    puts $channel $line
    puts "signal_tree_report: $line"
}
foreach root $roots { report_tree $channel $root }

# Report recovery and removal at the reset pins
foreach {check delay} {recovery max removal min} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins -hierarchical */RESET_B] -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        set line "$check: no timed path in mode $::env(MODE)"
    } else {
        set line [format "%s: worst slack %.3f ns at %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts $channel $line
    puts "signal_tree_report: $line"
}

# Report the scan enable tree, timed from clk at its pin
# Both modes hold scan_en constant, so the case analysis is lifted for this
# last report.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
report_tree $channel [get_pins -of_objects [get_cells u_pad_scan_en] -filter "direction==output"]
close $channel
