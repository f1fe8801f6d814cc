// Control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [5:0]  link_clk = '0;
  logic        rst_n;
  logic [3:0]  link_data = '0;
  logic        busy;
  logic        ring_out;
  logic        out_clk;
  logic        out_frame;
  logic [23:0] out_data;
  int          checked = 0;
  int          unknown = 0;

  always #5.0 clk = ~clk;
  always #50.0 ring_clk = ~ring_clk;
  for (genvar link = 0; link < 6; link++) begin : g_link_clock
    always #(4.9 + 0.04 * link) link_clk[link] = ~link_clk[link];
  end

  bivalve_roc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .orbit      (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .busy       (busy),
    .link0_clk  (link_clk[0]),
    .link0_data (link_data),
    .link1_clk  (link_clk[1]),
    .link1_data (link_data),
    .link2_clk  (link_clk[2]),
    .link2_data (link_data),
    .link3_clk  (link_clk[3]),
    .link3_data (link_data),
    .link4_clk  (link_clk[4]),
    .link4_data (link_data),
    .link5_clk  (link_clk[5]),
    .link5_data (link_data),
    .ring_clk   (ring_clk),
    .ring_in    (1'b0),
    .ring_load  (1'b0),
    .ring_out   (ring_out),
    .out_clk    (out_clk),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  // check each control output once a core cycle after reset
  task automatic check_outputs();
    checked++;
    if ($isunknown({busy, ring_out, out_clk, out_frame, out_data})) begin
      unknown++;
      $display("xcheck: at %0t busy %b ring_out %b out_clk %b out_frame %b out_data %h",
               $realtime, busy, ring_out, out_clk, out_frame, out_data);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    $display("xcheck: reset held for 500 ns from an unknown state");
    #500.0;
    rst_n = 1'b1;
    $display("xcheck: reset released, checking outputs for 3 us");
    repeat (300) begin
      @(negedge clk);
      check_outputs();
    end
    $display("xcheck: %0d cycles checked, %0d with an unknown output", checked, unknown);
    if (unknown == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
