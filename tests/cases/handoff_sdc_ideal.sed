# Leave the clocks of the func copy ideal
/^set_propagated_clock \[all_clocks\]$/d
