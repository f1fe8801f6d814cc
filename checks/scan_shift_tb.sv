// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam realtime HALF_PERIOD = 25ns;
  localparam int RESET_CYCLES = 4;
  localparam int MARKER_BITS = 8;
  localparam bit [MARKER_BITS-1:0] MARKER = 8'b1110_1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        orbit = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [5:0]  link_clk = '0;
  logic [3:0]  link_data [CHAINS];
  logic        ring_clk = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_load = 1'b0;
  wire         busy;
  wire         ring_out;
  wire         out_clk;
  wire         out_frame;
  wire  [23:0] out_data;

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

  // shift clock, 50 ns
  always #(HALF_PERIOD) clk = ~clk;

  int   length [CHAINS];
  int   longest;
  int   pattern_bits;
  bit   pattern [];
  logic captured [CHAINS][];

  // Read the traced chain lengths
  initial begin
    $timeformat(-9, 0, " ns", 0);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Build the marker and 0011 repeated, longer than every chain
    pattern_bits = longest + 2 * MARKER_BITS;
    pattern = new[pattern_bits];
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (bit_index < MARKER_BITS) pattern[bit_index] = MARKER[MARKER_BITS - 1 - bit_index];
      else pattern[bit_index] = ((bit_index - MARKER_BITS) % 4) >= 2;
    end
    $display("scan_shift: %0d chains, longest %0d flops, pattern of %0d bits", CHAINS, longest, pattern_bits);
  end

  // Reset, then shift the pattern into every chain at once
  // In test mode the reset synchronizers are bypassed, so rst_n clears the
  // flops directly. Inputs change and outputs are read at the falling edge.
  initial begin
    int passed;
    int failed;
    int cycles;

    foreach (link_data[chain]) link_data[chain] = '0;
    #1;
    cycles = longest + pattern_bits;
    foreach (captured[chain]) captured[chain] = new[cycles + 1];

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $display("scan_shift: reset done at %0t, shifting %0d cycles", $time, cycles);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        link_data[chain][0] = (cycle - 1 < pattern_bits) ? pattern[cycle - 1] : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) captured[chain][cycle] = out_data[chain];
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Compare each chain's output with the pattern delayed by its length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_mismatch;
      int seen_delay;
      mismatches = 0;
      first_mismatch = -1;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (captured[chain][length[chain] + bit_index] !== pattern[bit_index]) begin
          if (first_mismatch < 0) first_mismatch = bit_index;
          mismatches++;
        end
      end
      seen_delay = -1;
      for (int delay = 1; delay + MARKER_BITS <= cycles && seen_delay < 0; delay++) begin
        bit found;
        found = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
          if (captured[chain][delay + bit_index] !== pattern[bit_index]) found = 1'b0;
        end
        if (found) seen_delay = delay;
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d passed: out_data[%0d] returned the %0d-bit pattern after exactly %0d cycles",
                 chain, chain, pattern_bits, length[chain]);
        passed++;
      end else begin
        $display("scan_shift: FAIL chain %0d: %0d of %0d bits differ after %0d cycles, first at bit %0d (out %b, expected %b); marker %s",
                 chain, mismatches, pattern_bits, length[chain], first_mismatch,
                 captured[chain][length[chain] + first_mismatch], pattern[first_mismatch],
                 seen_delay < 0 ? "never seen" : $sformatf("seen after %0d cycles", seen_delay));
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
