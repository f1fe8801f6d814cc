// Busy threshold and release mark testbench

`timescale 1ns/1ps

module busy_limit_tb;
  import roc_pkg::*;

  localparam logic [10:0] BUSY_THRESHOLD = 11'h405;
  localparam logic [10:0] BUSY_HYSTERESIS = 11'h406;
  localparam int RANDOM_HYSTERESES = 200;
  localparam int RANDOM_THRESHOLDS = 12;

  // clock
  logic clk = 1'b0;

  always #5 clk = !clk;

  // device under test
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        orbit = 1'b0;
  logic        frame_toggle = 1'b0;
  logic [43:0] frame = '0;
  logic [31:0] result;
  settings_t   settings;
  logic        run_arm;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done = 1'b0;
  logic [31:0] table_read_data = '0;
  logic [5:0]  link_locked = '0;
  logic [5:0]  link_present = '0;
  logic [5:0]  link_busy = '0;
  logic [LINK_COUNTS-1:0] link_counts [NUM_LINKS];
  logic [CHIP_COUNTS-1:0] chip_counts = '0;
  logic        fifo_nonempty = 1'b0;
  logic        busy;

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_counts[link] = '0;
    end
  end

  config_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .orbit            (orbit),
    .frame_toggle     (frame_toggle),
    .frame            (frame),
    .result           (result),
    .settings         (settings),
    .run_arm          (run_arm),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .link_locked      (link_locked),
    .link_present     (link_present),
    .link_busy        (link_busy),
    .link_counts      (link_counts),
    .chip_counts      (chip_counts),
    .fifo_nonempty    (fifo_nonempty),
    .busy             (busy)
  );

  // bookkeeping
  int errors = 0;
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int checks = 0;
  int equal_checks = 0;
  int clamp_checks = 0;
  int writes = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (errors <= 30) begin
      $display("ERROR %0t [%s] %s", $time, test_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%0t test %s", $time, name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("%0t test %s passed", $time, test_name);
    end else begin
      tests_failed++;
      $display("%0t test %s FAILED with %0d errors", $time, test_name, test_errors);
    end
  endtask

  // Present a write frame and toggle, as the ring does on a load. The frame
  // stays put until the next write, and the wait covers the toggle's
  // synchronizer, the execution and the register update.
  task automatic register_write(input logic [10:0] address, input logic [10:0] value);
    logic [31:0] data;
    data = $urandom;
    data[10:0] = value;
    @(negedge clk);
    frame = {1'b1, address, data};
    frame_toggle = !frame_toggle;
    writes++;
    repeat (8) @(negedge clk);
  endtask

  // compare the settings with the written registers
  task automatic check_release(input int threshold, input int hysteresis);
    int expected;
    expected = (hysteresis < threshold) ? threshold - hysteresis : 0;
    checks++;
    if (hysteresis == threshold) begin
      equal_checks++;
    end
    if (hysteresis >= threshold) begin
      clamp_checks++;
    end
    if (settings.busy_threshold !== 11'(threshold)) begin
      fail($sformatf("threshold %0d hysteresis %0d: busy_threshold %0d", threshold, hysteresis, settings.busy_threshold));
    end
    if (settings.busy_release !== 11'(expected)) begin
      fail($sformatf("threshold %0d hysteresis %0d: busy_release %0d, expected %0d",
                     threshold, hysteresis, settings.busy_release, expected));
    end
  endtask

  // tests
  task automatic test_reset_values();
    begin_test("reset values");
    check_release(768, 0);
    end_test();
  endtask

  task automatic test_zero_hysteresis(input string name);
    begin_test(name);
    for (int threshold = 0; threshold < 2048; threshold++) begin
      register_write(BUSY_THRESHOLD, 11'(threshold));
      check_release(threshold, 0);
      if (threshold % 256 == 255) begin
        $display("%0t   thresholds 0 to %0d checked", $time, threshold);
      end
    end
    end_test();
  endtask

  task automatic test_hysteresis();
    int hystereses [$];
    int thresholds [$];
    int fixed_thresholds [$];
    begin_test("release mark against hysteresis");

    // pick the hysteresis values
    hystereses = '{0, 1, 2, 1023, 1024, 2046, 2047};
    for (int n = 0; n < RANDOM_HYSTERESES; n++) begin
      hystereses.push_back($urandom_range(0, 2047));
    end

    // pick the thresholds shared by every hysteresis value
    fixed_thresholds = '{0, 1, 2, 768, 1023, 1024, 1025, 2047};
    for (int n = 0; n < RANDOM_THRESHOLDS; n++) begin
      fixed_thresholds.push_back($urandom_range(0, 2047));
    end

    for (int index = 0; index < hystereses.size(); index++) begin
      int hysteresis;
      hysteresis = hystereses[index];

      // add thresholds just below, at and just above the hysteresis
      thresholds = fixed_thresholds;
      for (int offset = -1; offset <= 1; offset++) begin
        if (hysteresis + offset >= 0 && hysteresis + offset <= 2047) begin
          thresholds.push_back(hysteresis + offset);
        end
      end
      thresholds.shuffle();

      // Alternate the order of the two writes, so that the release mark is
      // seen to follow a change of either register.
      if (index % 2 == 0) begin
        register_write(BUSY_HYSTERESIS, 11'(hysteresis));
        foreach (thresholds[n]) begin
          register_write(BUSY_THRESHOLD, 11'(thresholds[n]));
          check_release(thresholds[n], hysteresis);
        end
      end else begin
        foreach (thresholds[n]) begin
          register_write(BUSY_THRESHOLD, 11'(thresholds[n]));
          register_write(BUSY_HYSTERESIS, 11'(hysteresis));
          check_release(thresholds[n], hysteresis);
          register_write(BUSY_HYSTERESIS, 11'($urandom_range(0, 2047)));
        end
      end
      if (index % 25 == 24) begin
        $display("%0t   %0d of %0d hysteresis values checked", $time, index + 1, hystereses.size());
      end
    end

    // return to release 1.0 behavior
    register_write(BUSY_HYSTERESIS, 11'd0);
    end_test();
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $error("watchdog expired");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    test_reset_values();
    test_zero_hysteresis("release equals threshold at reset hysteresis");
    test_hysteresis();
    test_zero_hysteresis("release equals threshold after hysteresis cleared");

    $display("writes %0d, checks %0d, hysteresis equal to threshold %0d, clamped to 0 %0d",
             writes, checks, equal_checks, clamp_checks);
    if (errors != 0 && tests_failed == 0) begin
      tests_failed++;
    end
    if (tests_failed != 0) begin
      $error("unit tests failed");
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
