// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // scan controls the reset from the pin
  // A kit mux keeps the pin out of the functional reset. Synthesis turns a
  // plain select into a form with a redundant pin-and-stage term, which no
  // case analysis on test_mode can cut.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage_2),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
