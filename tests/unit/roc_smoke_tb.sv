// Chip smoke testbench

module roc_smoke_tb;
  import roc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [8:0] RUN_ORBIT     = 9'd3;
  localparam logic [2:0] GATE_CLASS    = 3'd2;

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        orbit = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         busy;
  logic [5:0]  link_clk = '0;
  logic [3:0]  link_data [6];
  logic        ring_clk = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_load = 1'b0;
  wire         ring_out;
  wire         out_clk;
  wire         out_frame;
  wire [23:0]  out_data;

  // Run every link clock at 100 MHz, each with its own phase.
  always #5 clk = ~clk;
  always #50 ring_clk = ~ring_clk;

  for (genvar link = 0; link < 6; link++) begin : g_link_clock
    initial begin
      #(1.3 + 1.4 * link);
      forever #5 link_clk[link] = ~link_clk[link];
    end
  end

  bivalve_roc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .orbit      (orbit),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .busy       (busy),
    .link0_clk  (link_clk[0]),
    .link0_data (link_data[0]),
    .link1_clk  (link_clk[1]),
    .link1_data (link_data[1]),
    .link2_clk  (link_clk[2]),
    .link2_data (link_data[2]),
    .link3_clk  (link_clk[3]),
    .link3_data (link_data[3]),
    .link4_clk  (link_clk[4]),
    .link4_data (link_data[4]),
    .link5_clk  (link_clk[5]),
    .link5_data (link_data[5]),
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .out_clk    (out_clk),
    .out_frame  (out_frame),
    .out_data   (out_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // link 0 stream: queued frames, else idle markers at the current time
  logic [51:0] link_queue[$];
  // The idle markers hold no nibble equal to a header code, so that only
  // the header position can lock.
  logic [23:0] marker_time = {RUN_ORBIT, 10'd4, 5'd0};

  initial begin
    for (int link = 0; link < 6; link++) begin
      link_data[link] = 4'd0;
    end
  end

  initial begin
    logic [51:0] frame;
    forever begin
      if (link_queue.size() > 0) begin
        frame = link_queue.pop_front();
      end else begin
        frame = {HEADER_MARKER, 16'd0, marker_time, 8'd0};
      end
      for (int slot = 0; slot < 13; slot++) begin
        @(negedge link_clk[0]);
        link_data[0] = frame[51 - 4 * slot -: 4];
      end
    end
  end

  function automatic logic [51:0] hit_frame(input logic [7:0] row, input logic [7:0] column,
                                             input logic [9:0] bucket, input logic [4:0] fine,
                                             input logic [7:0] tot);
    return {HEADER_HIT, row, column, RUN_ORBIT, bucket, fine, tot};
  endfunction

  function automatic logic [47:0] event_word(input logic [7:0] row, input logic [7:0] column,
                                             input logic [9:0] bucket, input logic [4:0] fine,
                                             input logic [10:0] tot);
    return {3'd0, row, column, bucket, fine, GATE_CLASS, tot};
  endfunction

  // send one ring frame from a falling edge, and collect what it shifts out
  task automatic ring_frame(input bit write, input logic [10:0] address, input logic [31:0] data,
                            output logic [43:0] returned);
    logic [43:0] frame;
    frame = {write, address, data};
    for (int index = 43; index >= 0; index--) begin
      returned[index] = ring_out;
      ring_in   = frame[index];
      ring_load = 1'b0;
      @(negedge ring_clk);
    end
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  task automatic ring_write(input logic [10:0] address, input logic [31:0] data);
    logic [43:0] ignored;
    ring_frame(1'b1, address, data, ignored);
  endtask

  // The ring shifts out the result captured at the previous load, which holds
  // the last read loaded before that one, so a read returns two frames later.
  // Frames follow each other with no idle ring cycles, because every idle
  // cycle shifts the returned word on.
  logic [10:0] read_two_back = '0;
  logic [10:0] read_one_back = '0;
  logic [31:0] read_results [logic [10:0]];

  task automatic ring_read(input logic [10:0] address);
    logic [43:0] returned;
    ring_frame(1'b0, address, 32'd0, returned);
    check(returned[42:32] == read_two_back,
          $sformatf("ring returned address %h, expected %h", returned[42:32], read_two_back));
    read_results[returned[42:32]] = returned[31:0];
    read_two_back = read_one_back;
    read_one_back = address;
  endtask

  // decode the output port on the forwarded clock
  logic [47:0] frames_out[$];
  bit          second_pending = 1'b0;
  logic [23:0] first_word;

  always @(posedge out_clk) begin
    if (rst_n) begin
      if (second_pending) begin
        frames_out.push_back({first_word, out_data});
        second_pending = 1'b0;
      end else if (out_frame) begin
        first_word = out_data;
        second_pending = 1'b1;
      end else if (out_data != 24'd0) begin
        check(1'b0, $sformatf("idle cycle with data %h", out_data));
      end
    end
  end

  logic [47:0] expected[$];

  initial begin
    // pull the reset pin low after time zero, so that it has a falling edge
    $display("roc_smoke_tb: reset");
    #1;
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
    #1000;
    check(busy === 1'b0 && out_frame === 1'b0 && out_data === 24'd0 && ring_out === 1'b0,
          "control outputs unknown or active after reset");

    // open a window over every fine bin of the buckets in use
    $display("roc_smoke_tb: table and settings");
    @(negedge ring_clk);
    ring_write(11'd10, {13'd0, GATE_CLASS, 3'd0, 5'd31, 3'd0, 5'd0});
    ring_write(11'd20, {13'd0, GATE_CLASS, 3'd0, 5'd31, 3'd0, 5'd0});
    ring_write(11'd30, {13'd0, GATE_CLASS, 3'd0, 5'd31, 3'd0, 5'd0});
    ring_write(11'd40, {13'd0, GATE_CLASS, 3'd0, 5'd31, 3'd0, 5'd0});
    ring_read(11'd20);
    ring_read(11'h408);
    ring_read(11'h408);
    check(read_results[11'd20] == {13'd0, GATE_CLASS, 3'd0, 5'd31, 3'd0, 5'd0},
          $sformatf("table word read back as %h", read_results[11'd20]));

    // enable link 0 and let it lock and join on markers
    $display("roc_smoke_tb: enable link 0");
    ring_write(11'h400, 32'h0000_0001);
    ring_read(11'h409);
    ring_read(11'h408);
    ring_read(11'h409);
    ring_read(11'h409);
    check(read_results[11'h408][0] && read_results[11'h408][8],
          $sformatf("link 0 not locked and present, status %h", read_results[11'h408]));

    // five hits, two of them neighbours that merge, then later markers
    $display("roc_smoke_tb: hits");
    link_queue.push_back(hit_frame(8'd10, 8'd10, 10'd10, 5'd5, 8'd20));
    link_queue.push_back(hit_frame(8'd10, 8'd11, 10'd10, 5'd7, 8'd50));
    link_queue.push_back(hit_frame(8'd50, 8'd50, 10'd20, 5'd0, 8'd9));
    link_queue.push_back(hit_frame(8'd100, 8'd7, 10'd30, 5'd31, 8'd255));
    link_queue.push_back(hit_frame(8'd200, 8'd200, 10'd40, 5'd3, 8'd1));
    marker_time = {RUN_ORBIT, 10'd100, 5'd0};
    expected.push_back({3'd7, 36'd0, RUN_ORBIT});
    expected.push_back(event_word(8'd10, 8'd11, 10'd10, 5'd5, 11'd70));
    expected.push_back(event_word(8'd50, 8'd50, 10'd20, 5'd0, 11'd9));
    expected.push_back(event_word(8'd100, 8'd7, 10'd30, 5'd31, 11'd255));
    expected.push_back(event_word(8'd200, 8'd200, 10'd40, 5'd3, 11'd1));
    ring_read(11'h409);
    ring_read(11'h409);

    // compare the port output
    $display("roc_smoke_tb: output");
    check(frames_out.size() == expected.size(),
          $sformatf("%0d frames on the port, expected %0d", frames_out.size(), expected.size()));
    foreach (frames_out[index]) begin
      $display("  frame %0d: %h", index, frames_out[index]);
      if (index < expected.size()) begin
        check(frames_out[index] == expected[index],
              $sformatf("frame %0d is %h, expected %h", index, frames_out[index], expected[index]));
      end
    end

    // read the counters
    $display("roc_smoke_tb: counters");
    ring_read(11'h420);
    ring_read(11'h40E);
    ring_read(11'h410);
    ring_read(11'h411);
    ring_read(11'h412);
    ring_read(11'h408);
    ring_read(11'h408);
    check(read_results[11'h420] == 32'd5, $sformatf("link 0 records %0d, expected 5", read_results[11'h420]));
    check(read_results[11'h40E] == 32'd1, $sformatf("window merges %0d, expected 1", read_results[11'h40E]));
    check(read_results[11'h410] == 32'd5, $sformatf("output frames %0d, expected 5", read_results[11'h410]));
    check(read_results[11'h411] == 32'd4, $sformatf("output events %0d, expected 4", read_results[11'h411]));
    check(read_results[11'h412] == 32'd1, $sformatf("output orbit words %0d, expected 1", read_results[11'h412]));
    check(!read_results[11'h408][16], "output FIFO not empty at the end");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #400us;
    $display("roc_smoke_tb: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
