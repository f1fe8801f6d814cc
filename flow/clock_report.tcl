# Core clock insertion and skew

set corner $::env(CORNER)
set report_file $::env(CLOCK_REPORT)
set insertion_limit 3.5
set skew_limit 0.6

# Read one corner and the layout
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Apply a fault from tests/cases, when the report itself is tested
if {[info exists ::env(CLOCK_REPORT_CASE)] && $::env(CLOCK_REPORT_CASE) ne ""} {
    puts "clock_report: applying $::env(CLOCK_REPORT_CASE)"
    source $::env(CLOCK_REPORT_CASE)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file [file rootname $report_file].spef
source [file join [file dirname [info script]] parasitics.tcl]

# Read arrivals without derates
# The targets bound the tree itself, so the 5% derates, which scale every
# arrival alike, are taken off here and reported apart for the latest pin.
proc rise_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        error "clock_report: no arrival at [get_full_name $pin]"
    }
    return $value
}

# Collect every core flop and SRAM clock pin
# The clock muxes let clk reach the link and ring registers too, so only the
# pins that clk alone clocks in this mode are kept.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq "clk"} { lappend sinks $pin }
}
set derated_latest [lindex [lsort -real [lmap pin $sinks {rise_arrival $pin}]] end]
unset_timing_derate

set sram_count 0
set flop_count 0
set groups [dict create]
foreach pin $sinks {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set master [get_property [get_property $inst liberty_cell] name]
    if {[string match RM_IHPSG13_* $master]} {
        incr sram_count
        regsub {\.u_macro$} $name {} group
        set group "SRAM $group"
    } else {
        incr flop_count
        set parts [split [regsub -all {\\} $name {}] .]
        set group [join [lrange $parts 0 1] .]
        if {[regexp {^u_core\.(g_link\[\d\])} $name -> link]} { set group "u_core.$link" }
        if {[regexp {u_out_port\.(out_data|out_frame)} $name]} { set group "output flops" }
    }
    dict lappend groups $group [rise_arrival $pin]
}
if {$sram_count != 8} {
    error "clock_report: found $sram_count SRAM clock pins on clk, expected 8"
}
if {$flop_count == 0} {
    error "clock_report: no flop on clk"
}

# Measure the local trees of the link and ring clocks
# Each counts from its own pad through its clock mux.
set local_lines {}
foreach clock [concat [lmap link {0 1 2 3 4 5} {string cat link $link _clk}] ring_clk] {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set clocks [lmap found [get_property $pin clocks] {get_name $found}]
        if {$clocks ne $clock} continue
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && [string is double -strict $value]} { lappend values $value }
    }
    if {[llength $values] == 0} {
        error "clock_report: no register on $clock alone"
    }
    set values [lsort -real $values]
    lappend local_lines [format "%-48s %6d %8.3f %8.3f %8.3f" "local tree $clock" [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Report each group and the whole tree
set channel [open $report_file w]
puts $channel "Core clock clk, corner $corner, parasitics from $::env(PARASITICS), rising edge, no derates"
puts $channel [format "%-48s %6s %8s %8s %8s" Group Pins Earliest Latest Spread]
set all {}
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    lappend all {*}$values
    puts $channel [format "%-48s %6d %8.3f %8.3f %8.3f" $group [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts $channel ""
foreach line $local_lines { puts $channel $line }
set all [lsort -real $all]
set earliest [lindex $all 0]
set latest [lindex $all end]
set skew [expr {$latest - $earliest}]

# Compare the forwarded clock with the output flops
set chain_input [get_pins -hierarchical *u_clock_forward*u_invert/A]
set chain_arrival [rise_arrival $chain_input]
set output_values [lsort -real [dict get $groups "output flops"]]
set chain_offset [expr {$chain_arrival - [lindex $output_values end]}]

set insertion_state [expr {$latest <= $insertion_limit ? "met" : "MISSED"}]
set skew_state [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
set summary [list \
    [format "sinks %d flops, %d SRAM clock pins" $flop_count $sram_count] \
    [format "insertion %.3f ns (limit %.1f, %s), %.3f ns with the late derate" $latest $insertion_limit $insertion_state $derated_latest] \
    [format "skew %.3f ns from %.3f to %.3f (limit %.1f, %s)" $skew $earliest $latest $skew_limit $skew_state] \
    [format "forwarding chain input at %.3f ns, %.3f ns from the latest output flop" $chain_arrival $chain_offset]]
puts $channel ""
foreach line $summary {
    puts $channel $line
    puts "clock_report: $corner: $line"
}
close $channel

# Fail on a missed target
if {$insertion_state ne "met" || $skew_state ne "met"} {
    error "clock_report: $corner: FAIL insertion $insertion_state, skew $skew_state"
}
