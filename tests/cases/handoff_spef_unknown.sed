# Rename one net of a copy of the SPEF to a name that the netlist lacks
s/^\*5 _00005_$/*5 _99005_/
