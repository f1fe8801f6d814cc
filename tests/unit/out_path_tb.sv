// Output FIFO and port unit testbench

module out_path_tb;
  import roc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Capacity is the macro plus two stage entries plus the head and pin registers.
  localparam int FIFO_CAPACITY = 516;

  // Cycles from an accepted event to out_valid, and to its first frame word.
  localparam int FIFO_LATENCY = 6;
  localparam int PORT_LATENCY = 7;

  localparam logic [23:0] ORBIT_FIRST_WORD = {3'd7, 21'd0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // standalone FIFO
  logic   fifo_in_valid = 1'b0;
  event_t fifo_in_event = '0;
  logic   fifo_in_ready;
  logic   fifo_out_valid;
  event_t fifo_out_event;
  logic   fifo_out_ready = 1'b0;
  logic   fifo_nonempty;

  out_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (fifo_in_valid),
    .in_event  (fifo_in_event),
    .in_ready  (fifo_in_ready),
    .out_valid (fifo_out_valid),
    .out_event (fifo_out_event),
    .out_ready (fifo_out_ready),
    .nonempty  (fifo_nonempty)
  );

  // FIFO and port joined as in the core
  logic                   path_in_valid = 1'b0;
  event_t                 path_in_event = '0;
  logic                   path_in_ready;
  logic                   path_nonempty;
  logic                   port_valid;
  event_t                 port_event;
  logic                   port_ready;
  logic                   run_arm = 1'b0;
  logic                   out_frame;
  logic [23:0]            out_data;
  logic [CHIP_COUNTS-1:0] counts;

  out_fifo u_path_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (path_in_valid),
    .in_event  (path_in_event),
    .in_ready  (path_in_ready),
    .out_valid (port_valid),
    .out_event (port_event),
    .out_ready (port_ready),
    .nonempty  (path_nonempty)
  );

  out_port u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .run_arm   (run_arm),
    .in_valid  (port_valid),
    .in_event  (port_event),
    .in_ready  (port_ready),
    .out_frame (out_frame),
    .out_data  (out_data),
    .counts    (counts)
  );

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // reference queues with the cycle of acceptance
  event_t fifo_queue[$];
  int     fifo_stamp[$];
  event_t path_queue[$];
  int     path_stamp[$];

  // stimulus settings
  int fifo_push_percent = 0;
  int fifo_ready_percent = 0;
  bit fifo_ready_spaced = 1'b0;
  int path_burst_percent = 0;
  int path_arm_per_mille = 0;
  int orbit_change_percent = 3;
  bit arm_request = 1'b0;
  event_t path_directed[$];

  // port model and tallies
  bit          model_orbit_valid = 1'b0;
  logic [8:0]  model_orbit = '0;
  bit          expect_second = 1'b0;
  logic [23:0] expected_second = '0;
  int          frames_seen = 0;
  int          events_seen = 0;
  int          orbit_words_seen = 0;
  int          frame_pulses = 0;
  int          event_pulses = 0;
  int          orbit_pulses = 0;
  int          idle_waits = 0;
  int          first_frame_cycle = -1;
  int          fifo_pops = 0;
  int          fifo_late = 0;
  int          path_burst_left = 0;
  int          path_gap_left = 0;
  logic [8:0]  orbit_state = 9'd100;
  bit          previous_pop = 1'b0;
  int          spaced_cycles = 0;
  bit          path_accepted = 1'b0;
  bit          fifo_accepted = 1'b0;

  function automatic event_t random_event();
    event_t value;
    value = event_t'({$urandom(), $urandom()});
    if ($urandom_range(99) < orbit_change_percent) begin
      orbit_state = orbit_state + 9'd1;
    end
    if ($urandom_range(999) < 3) begin
      orbit_state = orbit_state + 9'($urandom_range(511, 2));
    end
    value.orbit = orbit_state;
    value.link  = 3'($urandom_range(5));
    return value;
  endfunction

  function automatic event_t stored(input event_t value);
    event_t result;
    result = value;
    result.reserved = '0;
    return result;
  endfunction

  // check the port output of this cycle against the model
  task automatic check_port();
    logic [CHIP_COUNTS-1:0] expected_counts;
    event_t front;
    expected_counts = '0;
    if (run_arm) begin
      model_orbit_valid = 1'b0;
    end
    if (expect_second) begin
      check(!out_frame, "second word with out_frame high");
      check(out_data == expected_second, $sformatf("second word %h, expected %h", out_data, expected_second));
      expect_second = 1'b0;
    end else if (out_frame) begin
      frames_seen++;
      if (first_frame_cycle < 0) begin
        first_frame_cycle = cycle;
      end
      expected_counts[COUNT_OUT_FRAME] = 1'b1;
      check(path_queue.size() > 0, "frame with no event pending");
      if (path_queue.size() > 0) begin
        front = path_queue[0];
        if (!model_orbit_valid || front.orbit != model_orbit) begin
          orbit_words_seen++;
          expected_counts[COUNT_OUT_ORBIT_WORD] = 1'b1;
          check(out_data == ORBIT_FIRST_WORD, $sformatf("orbit word expected for orbit %0d, got %h", front.orbit, out_data));
          expected_second   = {15'd0, front.orbit};
          model_orbit       = front.orbit;
          model_orbit_valid = 1'b1;
        end else begin
          events_seen++;
          expected_counts[COUNT_OUT_EVENT] = 1'b1;
          check(out_data == front[47:24], $sformatf("first word %h, expected %h", out_data, front[47:24]));
          expected_second = front[23:0];
          void'(path_queue.pop_front());
          void'(path_stamp.pop_front());
        end
      end
      expect_second = 1'b1;
    end else begin
      check(out_data == '0, $sformatf("idle with data %h", out_data));
      if (path_stamp.size() > 0 && path_stamp[0] <= cycle - PORT_LATENCY) begin
        idle_waits++;
        check(1'b0, $sformatf("idle while an event accepted in cycle %0d waits", path_stamp[0]));
      end
    end
    check(counts == expected_counts, $sformatf("counts %b, expected %b", counts, expected_counts));
    frame_pulses += int'(counts[COUNT_OUT_FRAME]);
    event_pulses += int'(counts[COUNT_OUT_EVENT]);
    orbit_pulses += int'(counts[COUNT_OUT_ORBIT_WORD]);
  endtask

  // drive the joined path
  task automatic drive_path();
    bit offer;
    if (path_in_valid && !path_accepted) begin
      offer = 1'b1;
    end else if (path_directed.size() > 0) begin
      path_in_event = path_directed.pop_front();
      offer = 1'b1;
    end else begin
      if (path_burst_left == 0 && path_gap_left == 0 && path_burst_percent > 0) begin
        if ($urandom_range(99) < path_burst_percent) begin
          path_burst_left = $urandom_range(60, 1);
        end else begin
          path_gap_left = $urandom_range(40, 1);
        end
      end
      offer = path_burst_left > 0;
      if (path_burst_left > 0) begin
        path_burst_left--;
      end
      if (path_gap_left > 0) begin
        path_gap_left--;
      end
      if (offer) begin
        path_in_event = random_event();
      end
    end
    path_in_valid = offer;
    path_accepted = path_in_valid && path_in_ready;
    if (path_accepted) begin
      path_queue.push_back(path_in_event);
      path_stamp.push_back(cycle);
    end
    run_arm = arm_request || ($urandom_range(999) < path_arm_per_mille);
    arm_request = 1'b0;
  endtask

  // drive the standalone FIFO
  task automatic drive_fifo();
    event_t front;
    check(fifo_nonempty == (fifo_queue.size() > 0), "nonempty differs from the reference");
    if (!(fifo_in_valid && !fifo_accepted)) begin
      fifo_in_valid = $urandom_range(99) < fifo_push_percent;
      fifo_in_event = random_event();
    end
    fifo_accepted = fifo_in_valid && fifo_in_ready;
    if (fifo_accepted) begin
      fifo_queue.push_back(fifo_in_event);
      fifo_stamp.push_back(cycle);
    end
    fifo_out_ready = ($urandom_range(99) < fifo_ready_percent) && !(fifo_ready_spaced && previous_pop);
    // judge the head only once a reader that skips a cycle after each read has run for a loop
    spaced_cycles = fifo_ready_spaced ? spaced_cycles + 1 : 0;
    if (spaced_cycles > 4 && fifo_out_ready && !fifo_out_valid && fifo_stamp.size() > 0
        && fifo_stamp[0] <= cycle - FIFO_LATENCY) begin
      fifo_late++;
      check(1'b0, $sformatf("no head for a reader while an event accepted in cycle %0d waits", fifo_stamp[0]));
    end
    previous_pop = fifo_out_ready && fifo_out_valid;
    if (previous_pop) begin
      fifo_pops++;
      check(fifo_queue.size() > 0, "pop from an empty reference");
      if (fifo_queue.size() > 0) begin
        front = fifo_queue.pop_front();
        void'(fifo_stamp.pop_front());
        check(fifo_out_event == stored(front), $sformatf("read %h, expected %h", fifo_out_event, stored(front)));
      end
    end
  endtask

  // sample and drive at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      check(!out_frame && out_data == '0, "port not idle in reset");
      check(!fifo_in_ready && !path_in_ready, "FIFO ready in reset");
      check(!fifo_out_valid && !fifo_nonempty && !path_nonempty, "FIFO not empty in reset");
      fifo_in_valid  = 1'b0;
      fifo_out_ready = 1'b0;
      path_in_valid  = 1'b0;
      run_arm        = 1'b0;
      previous_pop   = 1'b0;
      path_accepted  = 1'b0;
      fifo_accepted  = 1'b0;
    end else begin
      check_port();
      drive_path();
      drive_fifo();
    end
  end

  // apply a reset of the given length and clear the references
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #1;
    fifo_queue.delete();
    fifo_stamp.delete();
    path_queue.delete();
    path_stamp.delete();
    path_directed.delete();
    path_burst_left   = 0;
    path_gap_left     = 0;
    model_orbit_valid = 1'b0;
    expect_second     = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic wait_path_drained(input int limit);
    int waited;
    waited = 0;
    while ((path_queue.size() > 0 || path_directed.size() > 0 || path_in_valid || path_nonempty || expect_second)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    check(path_queue.size() == 0 && !path_nonempty, "path did not drain");
  endtask

  task automatic directed_event(input logic [8:0] orbit, input logic [2:0] link);
    event_t value;
    value = event_t'({$urandom(), $urandom()});
    value.orbit = orbit;
    value.link  = link;
    path_directed.push_back(value);
  endtask

  task automatic clear_tallies();
    frames_seen      = 0;
    events_seen      = 0;
    orbit_words_seen = 0;
    frame_pulses     = 0;
    event_pulses     = 0;
    orbit_pulses     = 0;
    first_frame_cycle = -1;
  endtask

  int accepted;
  int most_held;
  int start_cycle;
  int before_failed;

  initial begin
    $display("out_path_tb: reset");
    apply_reset(5);

    // one event after reset: orbit word first, fixed latency
    $display("out_path_tb: single event latency");
    before_failed = failed;
    clear_tallies();
    @(negedge clk);
    start_cycle = cycle + 1;
    directed_event(9'd42, 3'd3);
    wait_path_drained(100);
    check(first_frame_cycle - start_cycle == PORT_LATENCY,
          $sformatf("first frame after %0d cycles, expected %0d", first_frame_cycle - start_cycle, PORT_LATENCY));
    check(orbit_words_seen == 1 && events_seen == 1, "one orbit word and one event expected");
    $display("  latency %0d cycles to the first word, %0d new failures", first_frame_cycle - start_cycle, failed - before_failed);

    // orbit words on change only, back to back
    $display("out_path_tb: orbit words");
    before_failed = failed;
    clear_tallies();
    directed_event(9'd42, 3'd0);
    directed_event(9'd42, 3'd1);
    directed_event(9'd43, 3'd2);
    directed_event(9'd43, 3'd5);
    directed_event(9'd43, 3'd4);
    directed_event(9'd42, 3'd0);
    directed_event(9'd511, 3'd1);
    directed_event(9'd0, 3'd1);
    directed_event(9'd0, 3'd2);
    wait_path_drained(200);
    check(orbit_words_seen == 4, $sformatf("%0d orbit words, expected 4", orbit_words_seen));
    check(events_seen == 9, $sformatf("%0d events, expected 9", events_seen));
    check(frame_pulses == 13 && event_pulses == 9 && orbit_pulses == 4, "counter pulses differ");
    $display("  %0d frames, %0d orbit words, %0d new failures", frames_seen, orbit_words_seen, failed - before_failed);

    // run arm forgets the last orbit
    $display("out_path_tb: run arm");
    before_failed = failed;
    clear_tallies();
    directed_event(9'd7, 3'd0);
    directed_event(9'd7, 3'd1);
    wait_path_drained(100);
    arm_request = 1'b1;
    repeat (3) @(negedge clk);
    directed_event(9'd7, 3'd2);
    wait_path_drained(100);
    check(orbit_words_seen == 2, $sformatf("%0d orbit words around an arm, expected 2", orbit_words_seen));
    // arm during a long burst of one orbit, in each phase of a frame
    for (int phase = 0; phase < 6; phase++) begin
      for (int index = 0; index < 12; index++) begin
        directed_event(9'd8, 3'(index % 6));
      end
      repeat (PORT_LATENCY + 4 + phase) @(negedge clk);
      arm_request = 1'b1;
      wait_path_drained(200);
    end
    $display("  %0d orbit words, %0d new failures", orbit_words_seen, failed - before_failed);

    // back-to-back events from random bursts, with random arms
    $display("out_path_tb: random bursts");
    before_failed = failed;
    clear_tallies();
    path_burst_percent = 50;
    path_arm_per_mille = 2;
    repeat (12000) @(negedge clk);
    path_burst_percent = 0;
    path_arm_per_mille = 0;
    wait_path_drained(3000);
    $display("  %0d frames, %0d events, %0d orbit words, %0d new failures",
             frames_seen, events_seen, orbit_words_seen, failed - before_failed);
    check(frame_pulses == frames_seen && event_pulses == events_seen && orbit_pulses == orbit_words_seen,
          "counter pulses differ from frames");

    // a new orbit for every event fills the FIFO behind the port
    $display("out_path_tb: orbit on every event");
    before_failed = failed;
    clear_tallies();
    arm_request = 1'b1;
    repeat (2) @(negedge clk);
    orbit_change_percent = 100;
    path_burst_percent = 100;
    most_held = 0;
    repeat (3000) begin
      @(negedge clk);
      most_held = (path_queue.size() > most_held) ? path_queue.size() : most_held;
    end
    path_burst_percent = 0;
    check(most_held >= FIFO_CAPACITY, $sformatf("FIFO ahead of a slowed port held at most %0d", most_held));
    wait_path_drained(6000);
    orbit_change_percent = 3;
    check(orbit_words_seen == events_seen, "every event needs an orbit word");
    $display("  %0d events, %0d orbit words, %0d new failures", events_seen, orbit_words_seen, failed - before_failed);

    // full boundary: fill with no reader, three times to wrap the pointers
    $display("out_path_tb: FIFO full and empty boundaries");
    before_failed = failed;
    for (int round = 0; round < 3; round++) begin
      fifo_push_percent = 100;
      fifo_ready_percent = 0;
      repeat (FIFO_CAPACITY + 40) @(negedge clk);
      accepted = fifo_queue.size();
      check(accepted == FIFO_CAPACITY, $sformatf("filled to %0d, expected %0d", accepted, FIFO_CAPACITY));
      check(!fifo_in_ready, "in_ready high when full");
      repeat (20) @(negedge clk);
      check(fifo_queue.size() == accepted, "accepted while full");
      // take a few and refill at the boundary
      fifo_ready_percent = 30;
      repeat (200) @(negedge clk);
      fifo_ready_percent = 0;
      repeat (20) @(negedge clk);
      check(fifo_queue.size() == FIFO_CAPACITY, "did not refill to capacity");
      // drain with a read every cycle
      fifo_push_percent = 0;
      fifo_ready_percent = 100;
      fifo_ready_spaced = 1'b0;
      repeat (FIFO_CAPACITY * 3 + 20) @(negedge clk);
      check(fifo_queue.size() == 0 && !fifo_out_valid && !fifo_nonempty, "did not drain");
      check(fifo_in_ready, "in_ready low when empty");
      $display("  round %0d: filled to %0d", round, accepted);
    end
    $display("  %0d new failures", failed - before_failed);

    // reads keep priority under a write every cycle
    $display("out_path_tb: read priority");
    before_failed = failed;
    fifo_pops = 0;
    fifo_push_percent = 100;
    fifo_ready_percent = 100;
    fifo_ready_spaced = 1'b1;
    repeat (4000) @(negedge clk);
    check(fifo_pops >= 1990, $sformatf("%0d reads in 4000 cycles, expected one every second cycle", fifo_pops));
    $display("  %0d reads in 4000 cycles, %0d new failures", fifo_pops, failed - before_failed);

    // random traffic against the reference
    $display("out_path_tb: random FIFO traffic");
    before_failed = failed;
    for (int round = 0; round < 8; round++) begin
      fifo_push_percent  = $urandom_range(100, 20);
      fifo_ready_percent = $urandom_range(100, 10);
      fifo_ready_spaced  = round[0];
      repeat (1500) @(negedge clk);
    end
    fifo_push_percent = 0;
    fifo_ready_percent = 100;
    repeat (FIFO_CAPACITY * 3) @(negedge clk);
    check(fifo_queue.size() == 0, "random traffic did not drain");
    $display("  %0d new failures", failed - before_failed);

    // reset in mid-traffic, then traffic from the first cycle after it
    $display("out_path_tb: reset in mid-traffic");
    before_failed = failed;
    fifo_push_percent = 70;
    fifo_ready_percent = 50;
    path_burst_percent = 60;
    repeat (700) @(negedge clk);
    apply_reset(3);
    repeat (1500) @(negedge clk);
    fifo_push_percent = 0;
    fifo_ready_percent = 100;
    path_burst_percent = 0;
    wait_path_drained(3000);
    repeat (FIFO_CAPACITY * 3) @(negedge clk);
    check(fifo_queue.size() == 0, "traffic after reset did not drain");
    $display("  %0d new failures", failed - before_failed);

    $display("out_path_tb: %0d idle cycles with an event waiting, %0d missed reads", idle_waits, fifo_late);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("out_path_tb: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
