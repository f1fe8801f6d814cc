# Repair behind the tree

# Hang the forwarding chain on a leaf of the output flops
# The tree builder clusters the chain's input with nearby sinks. If no output
# flop shares its leaf, the input moves to the leaf with most output flops, so
# that out_clk and the port data leave the tree at the same point.
set block [ord::get_db_block]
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
    set chain_iterm [[$block findInst [get_full_name [get_property $chain_pin instance]]] findITerm A]
    $chain_iterm disconnect
    $chain_iterm connect [$block findNet $best]
    puts "forwarded clock: chain input moved from $chain_leaf to $best with [dict get $leaves $best] output flops"
}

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
