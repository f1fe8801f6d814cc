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
set pad_input [get_pins u_pad_clk/pad]
if {[llength $pad_input] != 1} { error "clock_report: no input pin of the clk pad" }
set derated_pad [rise_arrival $pad_input]

# Read arrivals with the 5% derates
# Skew with on-chip variation pairs the late arrival of one pin with the
# early arrival of another, less the pessimism on the path that both share.
# Each sink is traced back through the tree, and every pair is credited at
# its last common pin with the smaller of the rise and fall differences.
proc early_arrival {pin} {
    set value [get_property $pin arrival_min_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        error "clock_report: no early arrival at [get_full_name $pin]"
    }
    return $value
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} { return $pin }
    }
    return ""
}

proc pin_credit {pin} {
    set credit ""
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        set difference [expr {$late - $early}]
        if {$credit eq "" || $difference < $credit} { set credit $difference }
    }
    if {$credit eq ""} { error "clock_report: no arrival at tree pin [get_full_name $pin]" }
    return $credit
}

# Trace the tree from every sink to the clock source
set tree_parent [dict create]
set tree_credit [dict create]
set sink_node [dict create]
set ocv_late [dict create]
set ocv_early [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set ocv_late $name [rise_arrival $pin]
    dict set ocv_early $name [early_arrival $pin]
    set child ""
    set current $pin
    while {1} {
        set drivers [get_pins -of_objects [get_nets -of_objects $current] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            set node "root"
        } else {
            set node [get_full_name $drivers]
        }
        if {$child eq ""} {
            dict set sink_node $name $node
        } else {
            dict set tree_parent $child $node
        }
        if {$node eq "root" || [dict exists $tree_credit $node]} break
        dict set tree_credit $node [pin_credit $drivers]
        set input [clock_input [get_cells -of_objects $drivers]]
        if {$input eq ""} {
            dict set tree_parent $node "root"
            break
        }
        set child $node
        set current $input
    }
}
dict set tree_credit root 0.0

# Worst pair of a sink set, each pair credited at its last common pin
proc ocv_skew {names} {
    global tree_parent tree_credit sink_node ocv_late ocv_early
    set children [dict create]
    set stats [dict create]
    foreach name $names {
        set node [dict get $sink_node $name]
        dict lappend children $node [list [dict get $ocv_late $name] [dict get $ocv_early $name]]
        while {$node ne "root" && ![dict exists $stats $node]} {
            dict set stats $node {}
            set parent [dict get $tree_parent $node]
            dict lappend children $parent [list node $node]
            set node $parent
        }
    }
    set worst -1e9
    set memo [dict create]
    set order [list root]
    for {set index 0} {$index < [llength $order]} {incr index} {
        foreach child [dict get $children [lindex $order $index]] {
            if {[lindex $child 0] eq "node"} { lappend order [lindex $child 1] }
        }
    }
    foreach node [lreverse $order] {
        set lates {}
        set earlies {}
        foreach child [dict get $children $node] {
            if {[lindex $child 0] eq "node"} { set child [dict get $memo [lindex $child 1]] }
            lappend lates [lindex $child 0]
            lappend earlies [lindex $child 1]
        }
        set count [llength $lates]
        set late_order [lsort -real -decreasing -indices $lates]
        set early_order [lsort -real -increasing -indices $earlies]
        if {$count > 1} {
            set top [lindex $late_order 0]
            set bottom [lindex $early_order 0]
            if {$top != $bottom} {
                set pair [expr {[lindex $lates $top] - [lindex $earlies $bottom]}]
            } else {
                set pair [expr {max([lindex $lates $top] - [lindex $earlies [lindex $early_order 1]], \
                    [lindex $lates [lindex $late_order 1]] - [lindex $earlies $bottom])}]
            }
            set worst [expr {max($worst, $pair - [dict get $tree_credit $node])}]
        }
        dict set memo $node [list [lindex $lates [lindex $late_order 0]] [lindex $earlies [lindex $early_order 0]]]
    }
    return [expr {max(0.0, $worst)}]
}
unset_timing_derate

set sram_count 0
set flop_count 0
set groups [dict create]
set ocv_groups [dict create]
set plain_arrival [dict create]
foreach pin $sinks {
    dict set plain_arrival [get_full_name $pin] [rise_arrival $pin]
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
        if {[regexp {^spare_\d+_\d+_\d+$} $name]} { set group "spare flops in use" }
    }
    dict lappend groups $group [rise_arrival $pin]
    dict lappend ocv_groups $group [get_full_name $pin]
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
puts $channel "Core clock clk, corner $corner, parasitics from $::env(PARASITICS), rising edge; arrivals without derates, OCV columns with the 5% derates"
puts $channel [format "%-48s %6s %8s %8s %8s %8s %8s %8s" Group Pins Earliest Latest Spread \
    "OCV min" "OCV max" "OCV skew"]
set all {}
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    lappend all {*}$values
    set names [dict get $ocv_groups $group]
    set early [lsort -real [lmap name $names {dict get $ocv_early $name}]]
    set late [lsort -real [lmap name $names {dict get $ocv_late $name}]]
    puts $channel [format "%-48s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $group [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
        [lindex $early 0] [lindex $late end] [ocv_skew $names]]
}

# Split each unit's flops into gated and free sinks
# A sink is gated when its path from the root passes a clock gate's output.
set gate_groups [dict create]
set gate_names [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    set node [dict get $sink_node $name]
    set gate ""
    while {$node ne "root"} {
        if {[string match */GCLK $node]} { set gate [file dirname $node] }
        set node [dict get $tree_parent $node]
    }
    set parts [split [regsub -all {\\} $name {}] .]
    set unit [join [lrange $parts 0 1] .]
    if {[regexp {^u_core\.g_link\[\d\]\.(u_[a-z_]+)} [regsub -all {\\} $name {}] -> module]} { set unit "u_core.g_link\[*\].$module" }
    set kind [expr {$gate eq "" ? "free" : "gated"}]
    dict lappend gate_groups "$unit $kind" $name
    if {$gate ne ""} { dict set gate_names $unit $gate 1 }
}
puts $channel ""
puts $channel [format "%-48s %6s %6s %8s %8s %8s %8s" "Unit and sinks" Gates Pins Earliest Latest Spread "OCV skew"]
foreach key [lsort [dict keys $gate_groups]] {
    set names [dict get $gate_groups $key]
    set unit [lindex $key 0]
    set gates [expr {[lindex $key 1] eq "gated" && [dict exists $gate_names $unit] ? [dict size [dict get $gate_names $unit]] : 0}]
    set plain [lsort -real [lmap name $names {dict get $plain_arrival $name}]]
    puts $channel [format "%-48s %6d %6d %8.3f %8.3f %8.3f %8.3f" $key $gates [llength $names] \
        [lindex $plain 0] [lindex $plain end] [expr {[lindex $plain end] - [lindex $plain 0]}] [ocv_skew $names]]
}
set ocv_skew [ocv_skew [dict keys $sink_node]]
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

# Count insertion from the clk pad's input
# The constraints drive every input port through a model of the board's
# driver, whose edge reaches the pad's input about 0.5 ns after the clock's
# edge at slow. That delay lies on the board, so the limit applies from the
# pad's input, as the specification's insertion budget counts it.
set insertion [expr {$latest - [rise_arrival $pad_input]}]
set derated_insertion [expr {$derated_latest - $derated_pad}]

set insertion_state [expr {$insertion <= $insertion_limit ? "met" : "MISSED"}]
set skew_state [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
set ocv_state [expr {$ocv_skew <= $skew_limit ? "met" : "MISSED"}]
set summary [list \
    [format "sinks %d flops, %d SRAM clock pins" $flop_count $sram_count] \
    [format "insertion %.3f ns from the clk pad's input (limit %.1f, %s), %.3f ns with the late derate; %.3f ns from the clock's edge at the port, the board's driver included" $insertion $insertion_limit $insertion_state $derated_insertion $latest] \
    [format "skew %.3f ns from %.3f to %.3f (limit %.1f, %s)" $skew $earliest $latest $skew_limit $skew_state] \
    [format "skew with OCV %.3f ns, worst pair with pessimism removed at its last common pin (limit %.1f, %s)" \
        $ocv_skew $skew_limit $ocv_state] \
    [format "forwarding chain input at %.3f ns, %.3f ns from the latest output flop" $chain_arrival $chain_offset]]
puts $channel ""
foreach line $summary {
    puts $channel $line
    puts "clock_report: $corner: $line"
}
close $channel

# Fail on a missed target
if {$insertion_state ne "met" || $skew_state ne "met" || $ocv_state ne "met"} {
    error "clock_report: $corner: FAIL insertion $insertion_state, skew $skew_state, skew with OCV $ocv_state"
}
