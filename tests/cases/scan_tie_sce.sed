# Tie the scan enable of the first scan flop low in a copy of a netlist
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
