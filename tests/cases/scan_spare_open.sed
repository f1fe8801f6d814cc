# Add a spare flop whose scan enable is not tied low to a copy of a netlist
/^endmodule/i\
 sg13g2_tielo spare_0_0_tie1  (.L_LO(spare_0_0_low1));\
 sg13g2_sdfrbpq_1 spare_0_0_11  (.CLK(spare_0_0_low1), .RESET_B(spare_0_0_low1), .D(spare_0_0_low1), .SCD(spare_0_0_low1), .SCE(scan_en_buffered));
