# Steps after the final global placement

# Move the lane cells to their pads, build the reset and scan enable trees, then add the spare cells
set hook_dir [file dirname [file normalize [info script]]]
source [file join $hook_dir lane_place.tcl]
source [file join $hook_dir signal_trees.tcl]
source [file join $hook_dir spares.tcl]
