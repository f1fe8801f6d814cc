# Clocks for the tree

# Read the constraints as behind the tree, without the placement-only clock
# The forwarded clock is derived from clk from here on, so that the tree
# builder sees the chain's input as one more leaf of clk.
delete_clock -all
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Keep the clocks ideal until the tree stands
unset_propagated_clock [all_clocks]
