# Repair behind the tree

# Hang the forwarding chain on a leaf of the output flops
# The tree builder clusters the chain's input with nearby sinks. If no output
# flop shares its leaf, the input moves to the leaf with most output flops, so
# that out_clk and the port data leave the tree at the same point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_pin [get_pins -hierarchical *u_clock_forward*u_invert/A]
set output_flops [get_cells -hierarchical -filter is_sequential u_core.u_out_port.out_*]
set leaves [dict create]
foreach flop $output_flops {
    dict incr leaves [get_full_name [get_property [get_pins -of_objects $flop -filter is_clock] net]]
}
set chain_leaf [get_full_name [get_property $chain_pin net]]
if {[dict exists $leaves $chain_leaf]} {
    puts "forwarded clock: chain input on $chain_leaf with [dict get $leaves $chain_leaf] output flops"
} else {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set chain_inst [$block findInst [get_full_name [get_property $chain_pin instance]]]
    set chain_iterm [$chain_inst findITerm A]

    # The chain's cells are kept from synthesis on, so the hold is lifted for the move alone
    set kept [$chain_inst isDoNotTouch]
    $chain_inst setDoNotTouch 0
    $chain_iterm disconnect
    $chain_iterm connect [$block findNet $best]
    $chain_inst setDoNotTouch $kept
    puts "forwarded clock: chain input moved from $chain_leaf to $best with [dict get $leaves $best] output flops"
}

# Clock the lane capture flops from the top of their link tree
# The lanes arrive 1.0 ns after the link clock at the pins, so hold wants the
# capture flops clocked within about 0.7 ns of insertion behind the clock mux
# (specification, Link inputs). At the leaves of a full local tree they see
# 1.2 to 2.1 ns at slow and need hold delay on the lane paths, which eats
# their setup margin, so they move to the clock mux's output.
set lane_moves 0
foreach inst [$block getInsts] {
    if {![regexp {g_link\\?\[(\d)\\?\]\.u_link_rx\.lanes\\?\[\d\\?\]} [$inst getName] -> link]} continue
    set mux [$block findInst "u_core.g_link\\\[$link\\\].u_clock_mux.u_cell"]
    if {$mux eq "NULL"} { error "lane clocks: no clock mux of link $link" }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$mux findITerm X] getNet]
    incr lane_moves
}
if {$lane_moves != 24} { error "lane clocks: moved $lane_moves lane flops, not 24" }
puts "lane clocks: 24 lane capture flops clocked from their link's clock mux"

# Buffer each link tree and its lane flops apart at the clock mux
# The tree's root stands by the link's logic, up to 1 mm from the pads, and
# the lane flops spread along four pads, so the mux alone would give their
# clock pins edges slower than the 150 ps that the clock check allows.
foreach link {0 1 2 3 4 5} {
    set mux_output [get_pins -of_objects [get_cells -hierarchical *g_link*${link}*u_clock_mux*u_cell] -filter "direction==output"]
    if {[llength $mux_output] != 1} { error "lane clocks: no single clock mux output for link $link" }
    set tree_loads {}
    set lane_loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $mux_output] -filter "direction==input"] {
        if {[string match *u_link_rx.lanes* [get_full_name $pin]]} {
            lappend lane_loads $pin
        } else {
            lappend tree_loads $pin
        }
    }
    if {[llength $tree_loads] == 0 || [llength $lane_loads] != 4} {
        error "lane clocks: the clock mux of link $link drives [llength $tree_loads] tree pins and [llength $lane_loads] lane flops"
    }
    set mux_inst [$block findInst [get_full_name [get_cells -of_objects $mux_output]]]
    lassign [$mux_inst getLocation] x y
    set mux_place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tree_loads -location $mux_place \
        -buffer_name lane_clock_split_$link -net_name lane_clock_split_$link
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $lane_loads -location $mux_place \
        -buffer_name lane_clock_$link -net_name lane_clock_$link
}
detailed_placement

# Bring each link's lane clock to within 0.3 ns of its domain's mean
# Sign-off holds the registers of a clocked port within 0.5 ns of the mean
# arrival of their clock's registers, and the lane branch alone comes about
# 0.7 ns early at slow. Buffers are added to the branch one at a time until
# it is close enough, which still leaves the lanes' hold without delay cells.
# The session holds mode func alone until both modes are read below, which
# matters because the arrivals of mode shift come through the core tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach link {0 1 2 3 4 5} {
    set registers [get_pins -of_objects [all_registers -clock link${link}_clk -edge_triggered] -filter "is_clock"]
    set lanes {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *g_link*${link}*u_link_rx*lanes*] -filter "lib_pin_name==CLK"] {
        if {[regexp {u_link_rx\.lanes\[\d\]} [get_full_name $pin]]} { lappend lanes $pin }
    }
    if {[llength $lanes] != 4} { error "lane clocks: [llength $lanes] lane flops found in link $link, not 4" }
    set total 0.0
    foreach pin $registers { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$total / [llength $registers]}]
    for {set added 0} {$added < 12} {incr added} {
        set lane_arrival [tcl::mathfunc::min {*}[lmap pin $lanes {get_property $pin arrival_max_rise}]]
        if {$mean - $lane_arrival <= 0.3} break
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $lanes 0]] -filter "direction==output"]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $lanes 0]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name lane_clock_delay_$link -net_name lane_clock_delay_$link
        estimate_parasitics -placement
    }
    puts [format "lane clocks: link %d lanes at %.3f ns, domain mean %.3f ns, %d buffers added" \
        $link $lane_arrival $mean $added]
}
detailed_placement

# Read both modes with the tree's latencies
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

report_scene_slacks "before repair"

# Repair setup and hold in both modes at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scene_slacks "after repair"
