# Loosen the core clock in a copy of the func constraints
s/^create_clock -name clk -period 10\.0 /create_clock -name clk -period 12.0 /
