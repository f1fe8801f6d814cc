# Rename the port rst_n in a copy of the netlist
s/^ input rst_n;$/ input rst_b;/
s/^    rst_n,$/    rst_b,/
