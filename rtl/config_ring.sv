// Configuration ring shift register

module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  output logic        frame_toggle,
  output logic [43:0] frame,
  input  logic [31:0] result
);

  logic [43:0] shift;
  logic [10:0] read_address;

  // shift or load
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (ring_load) begin
      shift <= {1'b0, read_address, result};
    end else begin
      shift <= {shift[42:0], ring_in};
    end
  end

  assign ring_out = shift[43];

  // hold the frame for the core
  logic frame_clk;
  logic frame_load;

  assign frame_load = ring_load;

  clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else begin
      frame <= shift;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_toggle <= 1'b0;
    end else if (ring_load) begin
      frame_toggle <= !frame_toggle;
    end
  end

  // The core returns only the data of a read, so the address of the last read
  // frame is kept here. It pairs with the core's data because loads are at
  // least 44 ring cycles apart, long after the core has executed the read.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_address <= '0;
    end else if (ring_load && !shift[43]) begin
      read_address <= shift[42:32];
    end
  end

endmodule
