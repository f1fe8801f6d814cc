# Clocks and trunk for the tree

# Read the constraints as behind the tree, without the placement-only clock
# The forwarded clock is derived from clk from here on, so that the tree
# builder sees the chain's input as one more leaf of clk.
delete_clock -all
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Keep the clocks ideal until the tree stands
unset_propagated_clock [all_clocks]

# Find the root beside channel B
# Channel B runs under BUF4 and BUF5. The root stands on its centre line,
# either one channel width east of BUF5 (east_column) or under the middle of
# BUF5 (channel_b).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(FLOORPLAN_CHANNEL_UM)
set halo $::env(MACRO_HALO_UM)
set buffer5 [$block findInst [get_full_name [get_cells -hierarchical *g_link*5*u_link_buffer*u_macro]]]
set box [$buffer5 getBBox]
set root_y [expr {[$box yMin] / double($dbu) - $halo - $channel / 2.0}]
switch $::env(CLOCK_ROOT) {
    east_column { set root_x [expr {[$box xMax] / double($dbu) + $channel}] }
    channel_b   { set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
    default     { error "CLOCK_ROOT must be east_column or channel_b, not $::env(CLOCK_ROOT)" }
}

# Lay the trunk out from the clk pad
# The trunk runs north up the middle of the west strip to channel B, then
# east along it to the root, with a buffer at every step and at the root.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_x [expr {[lindex [$pad_pin getAvgXY] 1] / double($dbu)}]
set core [$block getCoreArea]
set strip_x [expr {[$core xMin] / double($dbu) + $::env(FLOORPLAN_STRIP_UM) / 2.0}]
set start_y [expr {[$core yMin] / double($dbu)}]
set rise [expr {$root_y - $start_y}]
set run [expr {$root_x - $strip_x}]
set length [expr {$rise + $run}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_STEP_UM)))}]
puts "clock trunk: from the clk pad at x $pad_x um to the root at ($root_x, $root_y) um, $length um in $steps steps"

# Insert the trunk buffers, the root last
# Each buffer takes over the loads of the one before, so the clk sinks end up
# behind the root.
set net [[$pad_pin getNet] getName]
set trunk {}

for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= $rise} {
        set place [list $strip_x [expr {$start_y + $along}]]
    } else {
        set place [list [expr {$strip_x + $along - $rise}] $root_y]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net [get_nets $net] -location $place \
        -buffer_name clk_trunk_$step -net_name clk_trunk_$step]
    lappend trunk [get_full_name $buffer]
}
puts "clock trunk: [join $trunk {, }]"

# Keep the trunk out of the tree and of repair
set_dont_touch [get_cells $trunk]

source [file join [file dirname [info script]] gate_clones.tcl]

detailed_placement
