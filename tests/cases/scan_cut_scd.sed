# Cut the scan data input of the first scan flop in a copy of a netlist
0,/\.SCD([^)]*)/s//.SCD()/
