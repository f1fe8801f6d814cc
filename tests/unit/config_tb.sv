// Configuration ring and registers unit testbench

`timescale 1ns/1ps

module config_tb;
  import roc_pkg::*;

  localparam logic [10:0] CONTROL        = 11'h400;
  localparam logic [10:0] START_ORBIT    = 11'h401;
  localparam logic [10:0] COINC_TIME     = 11'h402;
  localparam logic [10:0] HARMONIC       = 11'h403;
  localparam logic [10:0] GATE_ENABLE    = 11'h404;
  localparam logic [10:0] BUSY_THRESHOLD = 11'h405;
  localparam logic [10:0] BUSY_HYSTERESIS = 11'h406;
  localparam logic [10:0] STATUS         = 11'h408;
  localparam logic [10:0] ORBIT_COUNT    = 11'h409;
  localparam logic [10:0] CHIP_COUNTERS  = 11'h40A;
  localparam logic [10:0] LINK_COUNTERS  = 11'h420;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = !clk;
  always #50.35 ring_clk = !ring_clk;

  // device under test
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        orbit = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_load = 1'b0;
  logic        ring_out;
  logic        frame_toggle;
  logic [43:0] frame;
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

  config_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_load    (ring_load),
    .ring_out     (ring_out),
    .frame_toggle (frame_toggle),
    .frame        (frame),
    .result       (result)
  );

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

  // table port stub: takes a request when idle, answers after a few cycles
  logic [31:0] table_memory [1024];
  int  table_busy_cycles = 0;
  int  table_takes = 0;
  bit  table_pending_write = 0;
  logic [9:0] table_pending_address = '0;
  logic [31:0] table_pending_data = '0;

  initial begin
    for (int n = 0; n < 1024; n++) begin
      table_memory[n] = $urandom;
    end
  end

  always @(posedge clk) begin
    bit answer;
    answer = 0;
    table_done <= 1'b0;
    if (table_busy_cycles > 0) begin
      table_busy_cycles--;
      if (table_request !== 1'b1 || table_write !== table_pending_write || table_address !== table_pending_address ||
          (table_pending_write && table_write_data !== table_pending_data)) begin
        fail("table request changed before it was answered");
      end
      if (table_busy_cycles == 0) begin
        answer = 1;
        table_done <= 1'b1;
        if (table_pending_write) begin
          table_memory[table_pending_address] = table_pending_data;
        end else begin
          table_read_data <= table_memory[table_pending_address];
        end
      end
    end else if (table_done) begin
      // the cycle of done still counts as busy, as in the bunch window
    end else if (table_request === 1'b1) begin
      table_takes++;
      table_pending_write = table_write;
      table_pending_address = table_address;
      table_pending_data = table_write_data;
      table_busy_cycles = $urandom_range(2, 7);
    end
    if (!answer && !table_done) begin
      table_read_data <= $urandom;
    end
  end

  // model of the registers
  logic [5:0]  model_link_enable;
  logic        model_merge_hold;
  logic [8:0]  model_start_orbit;
  logic [7:0]  model_coinc_time;
  logic [10:0] model_harmonic;
  logic [7:0]  model_gate_enable;
  logic [10:0] model_busy_threshold;
  logic [10:0] model_busy_hysteresis;
  logic [31:0] model_orbit_count;
  logic [31:0] model_chip_counter [CHIP_COUNTS];
  logic [15:0] model_link_counter [NUM_LINKS][LINK_COUNTS];
  logic        model_run_arm;
  logic        model_busy;
  logic [5:0]  model_busy_seen;
  logic [42:0] model_result;
  logic [2:0]  orbit_pipe;

  typedef struct {
    logic        write;
    logic [10:0] address;
    logic [31:0] data;
  } command_t;

  command_t loaded [$];
  command_t executing;
  int executes = 0;
  int register_reads = 0;
  int expected_takes = 0;
  int arms = 0;

  task automatic model_reset();
    model_link_enable = '0;
    model_merge_hold = 1'b0;
    model_start_orbit = '0;
    model_coinc_time = 8'd16;
    model_harmonic = 11'd1024;
    model_gate_enable = 8'hFF;
    model_busy_threshold = 11'd768;
    model_busy_hysteresis = 11'd0;
    model_orbit_count = '0;
    for (int n = 0; n < CHIP_COUNTS; n++) begin
      model_chip_counter[n] = '0;
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int n = 0; n < LINK_COUNTS; n++) begin
        model_link_counter[link][n] = '0;
      end
    end
    model_run_arm = 1'b0;
    model_busy = 1'b1;
    model_busy_seen = '0;
    model_result = '0;
    loaded.delete();
  endtask

  function automatic logic [31:0] model_read(logic [10:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      CONTROL:        value = {24'd0, 1'b0, model_merge_hold, model_link_enable};
      START_ORBIT:    value = 32'(model_start_orbit);
      COINC_TIME:     value = 32'(model_coinc_time);
      HARMONIC:       value = 32'(model_harmonic);
      GATE_ENABLE:    value = 32'(model_gate_enable);
      BUSY_THRESHOLD: value = 32'(model_busy_threshold);
      BUSY_HYSTERESIS: value = 32'(model_busy_hysteresis);
      STATUS:         value = {2'd0, model_busy_seen, 7'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
      ORBIT_COUNT:    value = model_orbit_count;
      default:        value = '0;
    endcase
    if (address >= CHIP_COUNTERS && address < CHIP_COUNTERS + CHIP_COUNTS) begin
      value = model_chip_counter[address - CHIP_COUNTERS];
    end
    if (address >= LINK_COUNTERS && address < LINK_COUNTERS + NUM_LINKS * LINK_COUNTS) begin
      value = 32'(model_link_counter[(address - LINK_COUNTERS) / LINK_COUNTS][(address - LINK_COUNTERS) % LINK_COUNTS]);
    end
    return value;
  endfunction

  // Run the model on the core clock. Execution is taken from the frame
  // strobe, whose timing after the load is checked separately.
  int cycles_since_load = 100;

  always @(posedge clk) begin
    logic next_arm;
    if (!rst_n) begin
      model_reset();

      // The orbit synchronizer and last level run through reset.
      orbit_pipe = {orbit_pipe[1:0], orbit};
    end else begin
      // compare outputs
      if (settings.link_enable !== model_link_enable || settings.merge_hold !== model_merge_hold ||
          settings.start_orbit !== model_start_orbit || settings.coinc_time !== model_coinc_time ||
          settings.harmonic !== model_harmonic || settings.gate_enable !== model_gate_enable ||
          settings.busy_threshold !== model_busy_threshold ||
          settings.busy_release !== ((model_busy_hysteresis < model_busy_threshold) ?
                                     model_busy_threshold - model_busy_hysteresis : 11'd0)) begin
        fail("settings differ from the model");
      end
      if (run_arm !== model_run_arm) begin
        fail($sformatf("run_arm %b, model %b", run_arm, model_run_arm));
      end
      if (busy !== model_busy) begin
        fail($sformatf("busy %b, model %b", busy, model_busy));
      end

      // execute a frame
      next_arm = 1'b0;
      cycles_since_load++;
      if (u_regs.execute) begin
        executes++;
        if (loaded.size() == 0) begin
          fail("frame executed that was never loaded");
        end else begin
          executing = loaded.pop_front();
          if (cycles_since_load > 6) begin
            fail($sformatf("frame executed %0d cycles after its load", cycles_since_load));
          end
          if (!executing.address[10]) begin
            expected_takes++;
          end else if (executing.write) begin
            case (executing.address)
              CONTROL: begin
                model_link_enable = executing.data[5:0];
                model_merge_hold = executing.data[6];
                next_arm = executing.data[7];
              end
              START_ORBIT:    model_start_orbit = executing.data[8:0];
              COINC_TIME:     model_coinc_time = executing.data[7:0];
              HARMONIC:       model_harmonic = executing.data[10:0];
              GATE_ENABLE:    model_gate_enable = executing.data[7:0];
              BUSY_THRESHOLD: model_busy_threshold = executing.data[10:0];
              BUSY_HYSTERESIS: model_busy_hysteresis = executing.data[10:0];
              default: begin
              end
            endcase
          end else begin
            register_reads++;
            model_result = {executing.address, model_read(executing.address)};
          end
        end
      end
      if (table_done && !executing.write && !executing.address[10]) begin
        model_result = {executing.address, table_read_data};
      end
      // count
      for (int n = 0; n < CHIP_COUNTS; n++) begin
        if (model_run_arm) begin
          model_chip_counter[n] = '0;
        end else if (chip_counts[n]) begin
          model_chip_counter[n]++;
        end
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int n = 0; n < LINK_COUNTS; n++) begin
          if (model_run_arm) begin
            model_link_counter[link][n] = '0;
          end else if (link_counts[link][n]) begin
            model_link_counter[link][n]++;
          end
        end
      end
      if (orbit_pipe[1] && !orbit_pipe[2]) begin
        model_orbit_count++;
      end
      orbit_pipe = {orbit_pipe[1:0], orbit};
      model_busy = |link_busy;
      model_busy_seen = link_busy | (model_busy_seen & ~{6{model_run_arm}});

      if (next_arm) begin
        arms++;
      end
      model_run_arm = next_arm;
    end
  end

  // ring driver
  int loads = 0;
  int ring_checks = 0;
  logic [43:0] returned;
  bit frame_active = 0;
  bit ring_gap = 1;
  logic [42:0] captured = '0;

  // Between frames the load falls and the ring shifts zeros, so the result
  // of the last frame is lost unless the next frame follows at once.
  always @(negedge ring_clk) begin
    if (!frame_active) begin
      ring_load <= 1'b0;
      ring_in <= 1'b0;
      ring_gap = 1;
    end
  end

  // Shift one frame in while the previous result shifts out, then load.
  task automatic ring_frame(input logic write, input logic [10:0] address, input logic [31:0] data);
    logic [43:0] bits;
    logic [42:0] expected;
    command_t command;
    bit check;
    frame_active = 1;
    check = !ring_gap;
    bits = {write, address, data};
    for (int n = 43; n >= 0; n--) begin
      @(negedge ring_clk);
      returned[n] = ring_out;
      ring_in <= bits[n];
      ring_load <= 1'b0;
    end
    expected = captured;
    if (check) begin
      ring_checks++;
      if (returned !== {1'b0, expected}) begin
        fail($sformatf("ring returned %h, expected %h", returned, {1'b0, expected}));
      end
    end
    @(negedge ring_clk);
    ring_load <= 1'b1;
    command.write = write;
    command.address = address;
    command.data = data;
    @(posedge ring_clk);
    captured = model_result;
    loaded.push_back(command);
    loads++;
    cycles_since_load = 0;
    ring_gap = 0;
    frame_active = 0;
  endtask

  task automatic ring_write(input logic [10:0] address, input logic [31:0] data);
    ring_frame(1'b1, address, data);
  endtask

  task automatic ring_read(input logic [10:0] address);
    ring_frame(1'b0, address, '0);
  endtask

  // The result of a read is taken at the next load and shifts out during the
  // frame after that.
  task automatic read_expect(input logic [10:0] address, input logic [31:0] value);
    ring_read(address);
    ring_read(11'h7FF);
    ring_read(11'h7FF);
    if (returned[42:32] !== address || returned[31:0] !== value) begin
      fail($sformatf("read %h gave %h %h, expected %h", address, returned[42:32], returned[31:0], value));
    end
  endtask

  // stimulus helpers
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(3);
    if (busy !== 1'b1) begin
      fail("busy low in reset");
    end
    if (run_arm !== 1'b0 || table_request !== 1'b0) begin
      fail("outputs active in reset");
    end
    repeat (5) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic orbit_pulse(input int high_cycles, input int low_cycles);
    @(negedge clk);
    orbit = 1'b1;
    repeat (high_cycles) @(negedge clk);
    orbit = 1'b0;
    repeat (low_cycles) @(negedge clk);
  endtask

  // random counter pulses while enabled
  bit pulses_on = 0;
  bit pulses_were_on = 0;
  int pulse_percent = 30;

  always @(negedge clk) begin
    if (pulses_on) begin
      pulses_were_on = 1;
      for (int n = 0; n < CHIP_COUNTS; n++) begin
        chip_counts[n] = ($urandom_range(0, 99) < pulse_percent);
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int n = 0; n < LINK_COUNTS; n++) begin
          link_counts[link][n] = ($urandom_range(0, 99) < pulse_percent);
        end
      end
    end else if (pulses_were_on) begin
      pulses_were_on = 0;
      chip_counts = '0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        link_counts[link] = '0;
      end
    end
  end

  // tests
  task automatic test_reset_values();
    begin_test("reset values");
    read_expect(CONTROL, 32'h0);
    read_expect(START_ORBIT, 32'd0);
    read_expect(COINC_TIME, 32'd16);
    read_expect(HARMONIC, 32'd1024);
    read_expect(GATE_ENABLE, 32'hFF);
    read_expect(BUSY_THRESHOLD, 32'd768);
    read_expect(BUSY_HYSTERESIS, 32'd0);
    read_expect(ORBIT_COUNT, 32'd0);
    read_expect(CHIP_COUNTERS, 32'd0);
    read_expect(LINK_COUNTERS + 11'd47, 32'd0);
    end_test();
  endtask

  task automatic test_settings();
    begin_test("settings write and read back");
    ring_write(START_ORBIT, 32'hFFFF_FFFF);
    ring_write(COINC_TIME, 32'hFFFF_FF5A);
    ring_write(HARMONIC, 32'hFFFF_FBE0);
    ring_write(GATE_ENABLE, 32'h1234_5696);
    ring_write(BUSY_THRESHOLD, 32'h0000_0401);
    ring_write(BUSY_HYSTERESIS, 32'hFFFF_F9A5);
    ring_write(CONTROL, 32'hFFFF_FF6B);
    read_expect(START_ORBIT, 32'h1FF);
    read_expect(COINC_TIME, 32'h5A);
    read_expect(HARMONIC, 32'h3E0);
    read_expect(GATE_ENABLE, 32'h96);
    read_expect(BUSY_THRESHOLD, 32'h401);
    read_expect(BUSY_HYSTERESIS, 32'h1A5);
    read_expect(CONTROL, 32'h6B);
    ring_write(CONTROL, 32'h0000_0015);
    read_expect(CONTROL, 32'h15);
    end_test();
  endtask

  task automatic test_read_only();
    begin_test("read-only and unmapped addresses");
    link_present = 6'h2D;
    link_locked = 6'h33;
    fifo_nonempty = 1'b1;
    read_expect(STATUS, {15'd0, 1'b1, 2'd0, 6'h2D, 2'd0, 6'h33});
    fifo_nonempty = 1'b0;
    read_expect(STATUS, {15'd0, 1'b0, 2'd0, 6'h2D, 2'd0, 6'h33});
    ring_write(STATUS, 32'hFFFF_FFFF);
    ring_write(ORBIT_COUNT, 32'hFFFF_FFFF);
    ring_write(CHIP_COUNTERS + 11'd3, 32'hFFFF_FFFF);
    ring_write(LINK_COUNTERS + 11'd9, 32'hFFFF_FFFF);
    ring_write(11'h407, 32'hFFFF_FFFF);
    read_expect(ORBIT_COUNT, 32'd0);
    read_expect(CHIP_COUNTERS + 11'd3, 32'd0);
    read_expect(LINK_COUNTERS + 11'd9, 32'd0);
    read_expect(11'h407, 32'd0);
    read_expect(11'h413, 32'd0);
    read_expect(11'h41F, 32'd0);
    read_expect(11'h450, 32'd0);
    read_expect(11'h7FF, 32'd0);
    read_expect(START_ORBIT, 32'h1FF);
    end_test();
  endtask

  task automatic test_table();
    logic [31:0] value;
    int takes_before;
    begin_test("table access");
    takes_before = table_takes;
    ring_write(11'h000, 32'hDEAD_BEEF);
    ring_write(11'h3FF, 32'h0123_4567);
    ring_write(11'h155, 32'h89AB_CDEF);
    read_expect(11'h000, 32'hDEAD_BEEF);
    read_expect(11'h3FF, 32'h0123_4567);
    read_expect(11'h155, 32'h89AB_CDEF);
    value = table_memory[10'h2AA];
    read_expect(11'h2AA, value);
    if (table_takes - takes_before != 7) begin
      fail($sformatf("%0d table accesses, expected 7", table_takes - takes_before));
    end
    end_test();
  endtask

  task automatic test_arm_and_counters();
    begin_test("run arm and counters");
    pulses_on = 1;
    core_cycles(500);
    ring_read(CHIP_COUNTERS);
    ring_read(CHIP_COUNTERS + 11'd8);
    ring_read(LINK_COUNTERS);
    ring_read(LINK_COUNTERS + 11'd47);
    ring_read(LINK_COUNTERS + 11'd21);
    ring_write(CONTROL, 32'h0000_00BF);
    core_cycles(8);
    if (settings.link_enable !== 6'h3F || settings.merge_hold !== 1'b0) begin
      fail("control not written with the arm");
    end
    ring_read(CONTROL);
    ring_read(CHIP_COUNTERS + 11'd2);
    pulses_on = 0;
    core_cycles(5);
    for (int n = 0; n < CHIP_COUNTS; n++) begin
      ring_read(CHIP_COUNTERS + 11'(n));
    end
    for (int n = 0; n < NUM_LINKS * LINK_COUNTS; n++) begin
      ring_read(LINK_COUNTERS + 11'(n));
    end
    ring_read(11'h7FF);
    if (arms != 1) begin
      fail($sformatf("%0d arms, expected 1", arms));
    end
    end_test();
  endtask

  task automatic test_orbit();
    int arms_before;
    begin_test("orbit pin counter");
    for (int n = 0; n < 7; n++) begin
      orbit_pulse(2, 2 + n);
    end
    core_cycles(5);
    read_expect(ORBIT_COUNT, 32'd7);
    ring_write(CONTROL, 32'h0000_0080);
    read_expect(ORBIT_COUNT, 32'd7);
    for (int n = 0; n < 20; n++) begin
      orbit_pulse($urandom_range(2, 5), $urandom_range(2, 5));
    end
    core_cycles(5);
    read_expect(ORBIT_COUNT, 32'd27);
    end_test();
  endtask

  task automatic test_link_counter_wrap();
    begin_test("link counter wraps at 16 bits");
    ring_write(CONTROL, 32'h0000_0080);
    core_cycles(10);
    @(negedge clk);
    link_counts[3][5] = 1'b1;
    repeat (65536 + 11) @(negedge clk);
    link_counts[3][5] = 1'b0;
    core_cycles(3);
    read_expect(LINK_COUNTERS + 11'd29, 32'd11);
    end_test();
  endtask

  task automatic test_busy();
    begin_test("busy pin");
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      link_busy = 6'($urandom) & 6'($urandom);
    end
    @(negedge clk);
    link_busy = '0;
    core_cycles(2);
    end_test();
  endtask

  // busy history in STATUS [29:24]
  function automatic logic [31:0] history_status(input logic [5:0] bits);
    return {2'd0, bits, 24'd0};
  endfunction

  task automatic busy_cycle(input logic [5:0] links);
    @(negedge clk);
    link_busy = links;
    @(negedge clk);
    link_busy = '0;
  endtask

  // Arm a run with the given links busy for one cycle, at an offset from the
  // run-arm cycle (-1 is the cycle in which the CONTROL write executes).
  task automatic arm_with_busy(input logic [5:0] links, input int offset);
    core_cycles(10);
    fork
      ring_write(CONTROL, 32'h0000_0080);
      begin
        wait (u_regs.execute === 1'b1);
        @(negedge clk);
        repeat (offset + 1) @(negedge clk);
        if (run_arm !== (offset == 0)) begin
          fail($sformatf("bench: run_arm is %b at offset %0d", run_arm, offset));
        end
        link_busy = links;
        @(negedge clk);
        link_busy = '0;
      end
    join
  endtask

  task automatic test_busy_history();
    begin_test("busy history");
    link_present = '0;
    link_locked = '0;
    fifo_nonempty = 1'b0;
    link_busy = '0;
    ring_write(CONTROL, 32'h0000_0080);
    read_expect(STATUS, 32'h0);

    // one busy cycle of each link in turn, each bit kept
    for (int link = 0; link < NUM_LINKS; link++) begin
      busy_cycle(6'(1 << link));
      read_expect(STATUS, history_status(6'((2 << link) - 1)));
    end

    // writes without the run arm leave the bits, the run arm clears them
    ring_write(CONTROL, 32'h0000_0015);
    ring_write(STATUS, 32'h0000_0000);
    read_expect(STATUS, history_status(6'h3F));
    ring_write(CONTROL, 32'h0000_0080);
    read_expect(STATUS, 32'h0);

    // busy in the cycle before, in and after the run-arm cycle
    busy_cycle(6'h3F);
    arm_with_busy(6'h21, -1);
    read_expect(STATUS, 32'h0);
    busy_cycle(6'h3F);
    arm_with_busy(6'h12, 0);
    read_expect(STATUS, history_status(6'h12));
    busy_cycle(6'h3F);
    arm_with_busy(6'h0C, 1);
    read_expect(STATUS, history_status(6'h0C));

    // Core reset alone with every link busy, and a read of STATUS shifted in
    // during it and loaded just after it, which executes as soon as its frame
    // toggle passes the synchronizer. Only the busy cycle right after the
    // reset must show. The ring keeps its state, so it must stand at an even
    // number of loads, or the core takes the toggle left from before the
    // reset for a new frame. The frame after the reset returns the ring's
    // read address with the cleared result, which the model does not keep,
    // so its check is skipped.
    core_cycles(10);
    if (frame_toggle) begin
      ring_read(11'h7FF);
      core_cycles(10);
    end
    @(negedge clk);
    rst_n = 1'b0;
    link_busy = 6'h3F;
    core_cycles(4);
    fork
      ring_read(STATUS);
      begin
        wait (ring_load === 1'b1);
        @(negedge clk);
        rst_n = 1'b1;
        link_busy = 6'h21;
        @(negedge clk);
        link_busy = '0;
      end
    join
    ring_gap = 1;
    ring_read(11'h7FF);
    ring_read(11'h7FF);
    if (returned[42:32] !== STATUS || returned[31:0] !== history_status(6'h21)) begin
      fail($sformatf("read of STATUS loaded in reset gave %h %h, expected busy history 100001", returned[42:32],
                     returned[31:0]));
    end
    end_test();
  endtask

  // Hold rst_n and the ring's reset low for 400 ns, with orbit rising at an
  // offset in core cycles from the release (negative inside the reset) and
  // falling 100 ns after the release or three cycles after it rose.
  task automatic reset_with_orbit(input int rise_offset);
    int fall_offset;
    fall_offset = (rise_offset + 3 > 10) ? rise_offset + 3 : 10;
    core_cycles(20);
    orbit = 1'b0;
    for (int n = -40; n <= fall_offset; n++) begin
      @(negedge clk);
      if (n == -40) begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end
      if (n == 0) begin
        rst_n = 1'b1;
      end
      if (n == rise_offset) begin
        orbit = 1'b1;
      end
      if (n == fall_offset) begin
        orbit = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_gap = 1;
  endtask

  // read ORBIT_COUNT and compare
  task automatic orbit_count_expect(input int rise_offset, input logic [31:0] value);
    ring_read(ORBIT_COUNT);
    ring_read(11'h7FF);
    ring_read(11'h7FF);
    if (returned[42:32] !== ORBIT_COUNT || returned[31:0] !== value) begin
      fail($sformatf("orbit rising at cycle %0d from the release: ORBIT_COUNT read %h %h, expected %0d", rise_offset,
                     returned[42:32], returned[31:0], value));
    end
  endtask

  // Edges more than two cycles before the release are not counted, even when
  // the level is still high at the release, and every edge after it is.
  task automatic test_orbit_reset();
    int offsets [7];
    offsets = '{-20, -5, -3, 1, 2, 3, 5};
    begin_test("orbit edges around a reset");
    foreach (offsets[index]) begin
      $display("%0t orbit rising at cycle %0d from the release", $time, offsets[index]);
      reset_with_orbit(offsets[index]);
      if (offsets[index] < 0) begin
        orbit_count_expect(offsets[index], 32'd0);
        orbit_pulse(3, 3);
        core_cycles(5);
        orbit_count_expect(offsets[index], 32'd1);
      end else begin
        core_cycles(5);
        orbit_count_expect(offsets[index], 32'd1);
      end
    end
    end_test();
  endtask

  // R17: back-to-back frames, reads mixed with writes and table accesses
  task automatic test_back_to_back();
    logic [10:0] addresses [20];
    addresses = '{11'h400, 11'h401, 11'h402, 11'h403, 11'h404, 11'h405, 11'h408, 11'h409,
                  11'h40A, 11'h40E, 11'h412, 11'h420, 11'h42B, 11'h44F, 11'h000, 11'h0F0,
                  11'h3FF, 11'h406, 11'h451, 11'h20C};
    begin_test("R17 back-to-back frames");
    pulses_on = 1;
    pulse_percent = 10;
    for (int n = 0; n < 120; n++) begin
      logic [10:0] address;
      logic write;
      logic [31:0] data;
      address = addresses[$urandom_range(0, 19)];
      write = $urandom_range(0, 2) == 0;
      data = $urandom;
      if (address == CONTROL) begin
        data[7] = $urandom_range(0, 3) == 0;
      end
      if (n % 17 == 5) begin
        orbit = !orbit;
      end
      link_present = 6'($urandom);
      link_locked = 6'($urandom);
      fifo_nonempty = 1'($urandom);
      link_busy = 6'($urandom) & 6'($urandom) & 6'($urandom);
      ring_frame(write, address, data);
    end
    pulses_on = 0;
    orbit = 1'b0;
    ring_read(11'h7FF);
    ring_read(11'h7FF);
    end_test();
  endtask

  // reset in mid-traffic, then a frame at once
  task automatic test_reset_mid_traffic();
    begin_test("reset in mid-traffic");
    ring_write(COINC_TIME, 32'd99);
    fork
      begin
        ring_frame(1'b1, COINC_TIME, 32'd77);
      end
      begin
        repeat (20) @(posedge ring_clk);
        reset_all();
      end
    join_any
    disable fork;
    frame_active = 0;
    ring_gap = 1;
    read_expect(COINC_TIME, 32'd16);
    ring_write(COINC_TIME, 32'd55);
    read_expect(COINC_TIME, 32'd55);
    end_test();
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    reset_all();
    test_reset_values();
    test_settings();
    test_read_only();
    test_table();
    test_arm_and_counters();
    test_orbit();
    test_link_counter_wrap();
    test_busy();
    test_back_to_back();
    test_reset_mid_traffic();
    test_busy_history();
    test_orbit_reset();
    core_cycles(10);
    if (executes != loads || expected_takes != table_takes) begin
      fail($sformatf("%0d loads, %0d executed, %0d table accesses of %0d", loads, executes, table_takes, expected_takes));
    end
    $display("loads %0d, ring results checked %0d, register reads %0d, table accesses %0d, arms %0d",
             loads, ring_checks, register_reads, table_takes, arms);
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
