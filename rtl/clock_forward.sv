// Forwarded output clock

module clock_forward (
  input  logic clk,
  output logic out_clk
);

  logic inverted;
  logic [2:0] delayed;

  // Invert and delay the leaf clock so that the rising edge of out_clk falls
  // near the middle of the receiver's window; the chain is sized in layout.
  sg13g2_inv_2 u_invert (
    .A (clk),
    .Y (inverted)
  );

  sg13g2_dlygate4sd3_1 u_delay_0 (
    .A (inverted),
    .X (delayed[0])
  );

  sg13g2_dlygate4sd3_1 u_delay_1 (
    .A (delayed[0]),
    .X (delayed[1])
  );

  sg13g2_dlygate4sd3_1 u_delay_2 (
    .A (delayed[1]),
    .X (delayed[2])
  );

  sg13g2_buf_8 u_drive (
    .A (delayed[2]),
    .X (out_clk)
  );

endmodule
