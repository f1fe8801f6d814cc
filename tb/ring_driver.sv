// Configuration ring driver

module ring_driver
  import roc_tb_pkg::*;
(
  output logic ring_clk,
  output logic ring_in,
  output logic ring_load,
  input  logic ring_out
);

  bit          abort;
  logic [43:0] captured;
  int          captured_bits;
  bit          loaded;
  realtime     free_at;

  // Capture the 44 bits that leave after each load, idle cycles included,
  // because every cycle without a load shifts.
  always @(posedge ring_clk) begin
    loaded = ring_load;
  end

  always @(negedge ring_clk) begin
    if (loaded) begin
      captured_bits = 0;
      loaded        = 1'b0;
    end
    if (captured_bits < 44) begin
      captured[43 - captured_bits] = ring_out;
      captured_bits++;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(37.0);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  initial begin
    ring_in   = 1'b0;
    ring_load = 1'b0;
  end

  // Shift one frame in, MSB first, then load it; returned holds the 44
  // bits that left on ring_out since the load before. Back-to-back frames
  // take 45 cycles, the load cycle being the last.
  task automatic transact(input bit write, input logic [10:0] address, input logic [31:0] data,
                          output logic [43:0] returned, output bit aborted);
    logic [43:0] frame;
    frame   = {write, address, data};
    aborted = 1'b0;
    for (int index = 43; index >= 0; index--) begin
      if (index < 43 || $realtime != free_at) begin
        @(negedge ring_clk);
      end
      if (abort) begin
        ring_in   = 1'b0;
        ring_load = 1'b0;
        aborted   = 1'b1;
        return;
      end
      ring_in   = frame[index];
      ring_load = 1'b0;
    end
    @(negedge ring_clk);
    if (abort) begin
      ring_in = 1'b0;
      aborted = 1'b1;
      return;
    end
    returned  = captured;
    ring_load = 1'b1;
    @(posedge ring_clk);
    last_load_at = $realtime;
    @(negedge ring_clk);
    ring_load = 1'b0;
    ring_in   = 1'b0;
    free_at   = $realtime;
  endtask

endmodule
