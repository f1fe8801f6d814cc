// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH   = 1,
  parameter bit CLEARED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  logic             clear_n;

  // An uncleared synchronizer follows its input through reset.
  assign clear_n = CLEARED ? rst_n : 1'b1;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      stage_1 <= async_in;
      stage_2 <= stage_1;
    end
  end

  assign sync_out = stage_2;

endmodule
