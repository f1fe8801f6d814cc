// Lowest request first

module coinc_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] below [LEVELS + 1];

  // collect the lower requests in log steps
  assign below[0] = request << 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign below[level + 1] = below[level] | (below[level] << (1 << level));
  end

  // grant where no lower request stands
  assign grant = request & ~below[LEVELS];

endmodule
