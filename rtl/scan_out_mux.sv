// Scan output select

module scan_out_mux (
  input  logic port_data,
  input  logic scan_data,
  input  logic test_mode,
  output logic data_out
);

  // a kit cell, so that the layout finds the mux to join the chain's end to
  sg13g2_mux2_2 u_cell (
    .A0 (port_data),
    .A1 (scan_data),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
