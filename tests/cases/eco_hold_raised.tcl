# Hold target raised on a routed layout

# Ask for 0.2 ns more hold margin on the core clock in func
# The SRAM data inputs, about 0.12 ns over the target at fast, then miss it,
# so the stage must run a repair round and route the changed nets again.
set_clock_uncertainty -hold 0.25 [get_clocks clk]
puts "eco_hold_raised: hold uncertainty on clk raised to 0.25 ns"
