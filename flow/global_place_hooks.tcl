# Steps after the final global placement

# Move the lane cells to their pads, then build the reset and scan enable trees
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir lane_place.tcl]
source [file join $hook_dir signal_trees.tcl]
