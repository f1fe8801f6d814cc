# Swap the names of link0_clk (north) and link5_clk (west) in a copy of the LEF abstract
s/\blink0_clk\b/link_swap_clk/g
s/\blink5_clk\b/link0_clk/g
s/\blink_swap_clk\b/link5_clk/g
