// Busy output of several links under hysteresis

`timescale 1ns/1ps

module busy_links_tb;
  import roc_pkg::*;

  localparam int          LINKS = 3;
  localparam logic [10:0] CONTROL = 11'h400;
  localparam logic [10:0] BUSY_THRESHOLD = 11'h405;
  localparam logic [10:0] BUSY_HYSTERESIS = 11'h406;

  // clock
  logic clk = 1'b0;

  always #5 clk = !clk;

  // settings registers and busy pin
  logic        rst_n = 1'b0;
  logic        frame_toggle = 1'b0;
  logic [43:0] frame = '0;
  logic [31:0] result;
  settings_t   settings;
  logic        run_arm;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic [5:0]  link_busy_flags;
  logic [LINK_COUNTS-1:0] link_counts [NUM_LINKS];
  logic        busy;

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      link_counts[link] = '0;
    end
  end

  config_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .orbit            (1'b0),
    .frame_toggle     (frame_toggle),
    .frame            (frame),
    .result           (result),
    .settings         (settings),
    .run_arm          (run_arm),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (1'b0),
    .table_read_data  (32'd0),
    .link_locked      (6'h3f),
    .link_present     (6'h00),
    .link_busy        (link_busy_flags),
    .link_counts      (link_counts),
    .chip_counts      ('0),
    .fifo_nonempty    (1'b0),
    .busy             (busy)
  );

  // link buffers, wired as in the core
  logic        rec_valid  [LINKS];
  logic [47:0] rec_data   [LINKS];
  logic        head_pop   [LINKS];
  logic        head_present [LINKS];
  logic        head_valid [LINKS];
  item_t       head_item  [LINKS];
  logic        link_busy  [LINKS];

  assign link_busy_flags[5:LINKS] = '0;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [10:0]            busy_limit;
    logic                   backlogged;
    logic [LINK_COUNTS-1:0] counts;

    assign busy_limit = link_busy[link] ? settings.busy_release : settings.busy_threshold;
    assign link_busy_flags[link] = link_busy[link];

    link_buffer #(
      .LINK (3'(link))
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .enable         (settings.link_enable[link]),
      .run_arm        (run_arm),
      .busy_threshold (busy_limit),
      .rec_valid      (rec_valid[link]),
      .rec_marker     (1'b0),
      .rec_data       (rec_data[link]),
      .locked         (1'b1),
      .lock_event     (1'b0),
      .high_valid     (1'b0),
      .high_time      ('0),
      .high_link      (3'd0),
      .head_present   (head_present[link]),
      .head_valid     (head_valid[link]),
      .head_item      (head_item[link]),
      .head_pop       (head_pop[link]),
      .backlogged     (backlogged),
      .busy           (link_busy[link]),
      .counts         (counts)
    );
  end

  // bookkeeping
  int errors = 0;
  int test_errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int checks = 0;
  int overlap_cycles = 0;
  int hold_cycles = 0;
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

  // reference of each link's busy state and of the pin
  int   threshold = 768;
  int   hysteresis = 0;
  logic [5:0] enabled = '0;
  bit   model_busy [LINKS];
  bit   expect_link [LINKS];
  bit   expect_pin = 1'b1;
  bit   checking = 1'b0;

  function automatic int release_mark();
    return (hysteresis < threshold) ? threshold - hysteresis : 0;
  endfunction

  function automatic int fill(int link);
    case (link)
      0: return int'(g_link[0].u_buffer.stored);
      1: return int'(g_link[1].u_buffer.stored);
      default: return int'(g_link[2].u_buffer.stored);
    endcase
  endfunction

  // Compare at each falling edge with what the last rising edge should have
  // given, then predict the next one from the fills and states now.
  always @(negedge clk) begin
    int busy_links;
    if (checking) begin
      busy_links = 0;
      for (int link = 0; link < LINKS; link++) begin
        checks++;
        if (link_busy[link] !== expect_link[link]) begin
          fail($sformatf("link %0d busy %b, expected %b (fill %0d, threshold %0d, release %0d)",
                         link, link_busy[link], expect_link[link], fill(link), threshold, release_mark()));
        end
        model_busy[link] = expect_link[link];
        busy_links += model_busy[link];
        if (model_busy[link] && fill(link) <= threshold) begin
          hold_cycles++;
        end
      end
      if (busy !== expect_pin) begin
        fail($sformatf("busy pin %b, expected %b", busy, expect_pin));
      end
      if (busy_links >= 2) begin
        overlap_cycles++;
      end
      expect_pin = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        expect_pin |= model_busy[link];
        if (!enabled[link]) begin
          expect_link[link] = 1'b0;
        end else if (model_busy[link]) begin
          expect_link[link] = fill(link) > release_mark();
        end else begin
          expect_link[link] = fill(link) > threshold;
        end
      end
    end
  end

  // Present a write frame and toggle as the ring does. The test waits with
  // checks off until the register has taken the value.
  task automatic register_write(input logic [10:0] address, input logic [10:0] value);
    @(negedge clk);
    frame = {1'b1, address, 21'd0, value};
    frame_toggle = !frame_toggle;
    repeat (8) @(negedge clk);
  endtask

  // stimulus of each link
  int          send_percent [LINKS];
  int          pop_percent  [LINKS];
  logic [23:0] send_time    [LINKS];
  int          serial = 0;

  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      rec_valid[link] = 1'b0;
      head_pop[link]  = 1'b0;
      if (rst_n && enabled[link]) begin
        if ($urandom_range(1, 100) <= send_percent[link]) begin
          send_time[link] = send_time[link] + 24'($urandom_range(0, 3));
          rec_data[link]  = {8'(link), 8'(serial), send_time[link], 8'(serial >> 8)};
          rec_valid[link] = 1'b1;
          serial++;
        end
        if (head_present[link] && head_valid[link] && !head_item[link].marker
            && $urandom_range(1, 100) <= pop_percent[link]) begin
          head_pop[link] = 1'b1;
        end
      end
    end
  end

  // wait until every buffer is empty
  task automatic drain();
    for (int link = 0; link < LINKS; link++) begin
      send_percent[link] = 0;
      pop_percent[link]  = 100;
    end
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      if (fill(0) == 0 && fill(1) == 0 && fill(2) == 0 && !busy) begin
        break;
      end
    end
    repeat (10) @(negedge clk);
  endtask

  // set the registers with every buffer empty, so that no state is judged
  // against a value in flight
  task automatic set_limits(input int new_threshold, input int new_hysteresis);
    drain();
    checking = 1'b0;
    threshold  = new_threshold;
    hysteresis = new_hysteresis;
    register_write(BUSY_THRESHOLD, 11'(new_threshold));
    register_write(BUSY_HYSTERESIS, 11'(new_hysteresis));
    for (int link = 0; link < LINKS; link++) begin
      model_busy[link]  = 1'b0;
      expect_link[link] = 1'b0;
    end
    expect_pin = 1'b0;
    checking = 1'b1;
  endtask

  // set the send and read rates of one link
  task automatic rates(input int link, input int send, input int pop);
    send_percent[link] = send;
    pop_percent[link]  = pop;
  endtask

  // wait until a link's fill passes a value, going up or down
  task automatic wait_fill(input int link, input int value, input bit rising);
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      if (rising ? fill(link) >= value : fill(link) <= value) begin
        return;
      end
    end
    fail($sformatf("link %0d fill stuck at %0d, waiting for %0d", link, fill(link), value));
  endtask

  // tests
  task automatic test_reset();
    begin_test("busy pin high in reset");
    if (busy !== 1'b1) begin
      fail($sformatf("busy pin %b in reset", busy));
    end
    end_test();
  endtask

  // Two links overlap: the second releases while the first holds busy
  // above its release mark, then the first releases as well.
  task automatic test_overlap();
    begin_test("two links busy in turn under hysteresis");
    set_limits(40, 16);
    rates(0, 100, 0);
    wait_fill(0, 50, 1'b1);
    rates(0, 0, 0);
    rates(1, 100, 0);
    wait_fill(1, 45, 1'b1);
    rates(1, 0, 0);
    repeat (5) @(negedge clk);
    if (!busy) begin
      fail("busy low with two links over the threshold");
    end
    rates(0, 0, 50);
    wait_fill(0, 30, 1'b0);
    rates(0, 0, 0);
    rates(1, 0, 50);
    wait_fill(1, 20, 1'b0);
    rates(1, 0, 0);
    repeat (5) @(negedge clk);
    if (!busy) begin
      fail("busy low while link 0 is above its release mark");
    end
    rates(0, 0, 50);
    wait_fill(0, 20, 1'b0);
    rates(0, 0, 0);
    repeat (5) @(negedge clk);
    if (busy) begin
      fail("busy high with every link at or below its release mark");
    end
    end_test();
  endtask

  // A link's release must not end busy while another link has crossed its
  // threshold, and a disable clears only that link's state.
  task automatic test_disable();
    begin_test("disable of one busy link of two");
    set_limits(30, 10);
    rates(0, 100, 0);
    rates(1, 100, 0);
    wait_fill(0, 40, 1'b1);
    wait_fill(1, 40, 1'b1);
    rates(0, 0, 0);
    rates(1, 0, 0);
    checking = 1'b0;
    enabled = 6'b000010;
    register_write(CONTROL, 11'(enabled));
    for (int link = 0; link < LINKS; link++) begin
      model_busy[link]  = link_busy[link];
      expect_link[link] = link_busy[link];
    end
    expect_pin = busy;
    if (link_busy[0] || !link_busy[1] || !busy) begin
      fail("disabling link 0 changed link 1 or the pin");
    end
    checking = 1'b1;
    rates(1, 0, 50);
    wait_fill(1, 15, 1'b0);
    rates(1, 0, 0);
    repeat (5) @(negedge clk);
    if (busy) begin
      fail("busy high after the only enabled busy link released");
    end
    checking = 1'b0;
    enabled = 6'b000111;
    register_write(CONTROL, 11'(enabled));
    checking = 1'b1;
    end_test();
  endtask

  // random fill of every link around the threshold
  task automatic test_random(input int new_threshold, input int new_hysteresis, input int cycles);
    begin_test($sformatf("three links at random, threshold %0d, hysteresis %0d", new_threshold, new_hysteresis));
    set_limits(new_threshold, new_hysteresis);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 200 == 0) begin
        for (int link = 0; link < LINKS; link++) begin
          if (fill(link) < new_threshold / 2) begin
            rates(link, $urandom_range(40, 100), $urandom_range(0, 40));
          end else if (fill(link) > new_threshold + new_threshold / 2 + 8) begin
            rates(link, $urandom_range(0, 40), $urandom_range(40, 100));
          end else begin
            rates(link, $urandom_range(20, 80), $urandom_range(20, 80));
          end
        end
      end
      @(negedge clk);
    end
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
    for (int link = 0; link < LINKS; link++) begin
      rec_valid[link]    = 1'b0;
      rec_data[link]     = '0;
      head_pop[link]     = 1'b0;
      send_percent[link] = 0;
      pop_percent[link]  = 0;
      send_time[link]    = 24'(link * 1000);
      model_busy[link]   = 1'b0;
      expect_link[link]  = 1'b0;
    end

    // reset, then enable the links
    repeat (2) @(negedge clk);
    test_reset();
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    enabled = 6'b000111;
    register_write(CONTROL, 11'(enabled));

    test_overlap();
    test_disable();
    test_random(40, 16, 20000);
    test_random(24, 24, 20000);
    test_random(60, 5, 20000);
    test_random(30, 0, 10000);
    drain();

    $display("checks %0d, cycles with two or more links busy %0d, busy cycles at or below the threshold %0d",
             checks, overlap_cycles, hold_cycles);
    if (overlap_cycles == 0 || hold_cycles == 0) begin
      fail("no overlap of busy links, or no cycle held busy by the hysteresis");
    end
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
