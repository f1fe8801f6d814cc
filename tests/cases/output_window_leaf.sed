# Keep out_clk at the 50% edge at the low end, as it is when generated from a leaf clock of its own
s/^\(output_window: slow low .*out_clk edges \)[0-9.]* /\15.000 /
