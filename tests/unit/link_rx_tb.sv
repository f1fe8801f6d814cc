// Link receiver unit testbench

`timescale 1ns/1ps

module link_rx_tb;
  import roc_pkg::*;

  localparam logic [3:0] ZERO = 4'h0;

  // clocks
  logic clk = 1'b0;
  logic core_clock_run = 1'b1;
  logic link_clk = 1'b0;
  logic link_clock_run = 1'b1;
  realtime link_half_period = 5.07;

  always #5 clk = core_clock_run ? !clk : clk;

  initial begin
    forever begin
      #(link_half_period);
      if (link_clock_run) begin
        link_clk = !link_clk;
      end
    end
  end

  // device under test
  logic [3:0]  link_data = '0;
  logic        rst_n = 1'b0;
  logic        chip_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        enable = 1'b0;
  logic        run_arm = 1'b0;
  logic [8:0]  start_orbit = '0;
  logic        rec_valid;
  logic        rec_marker;
  logic [47:0] rec_data;
  logic        locked;
  logic        lock_event;
  logic [LINK_COUNTS-1:0] counts;

  link_rx dut (
    .link_clk    (link_clk),
    .link_data   (link_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .chip_rst_n  (chip_rst_n),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .enable      (enable),
    .run_arm     (run_arm),
    .start_orbit (start_orbit),
    .rec_valid   (rec_valid),
    .rec_marker  (rec_marker),
    .rec_data    (rec_data),
    .locked      (locked),
    .lock_event  (lock_event),
    .counts      (counts)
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
    if (test_errors <= 10) begin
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

  // transmitter
  typedef struct {
    logic [3:0]  header;
    logic [47:0] payload;
    int          id;
  } frame_t;

  frame_t tx_queue [$];
  frame_t sent [int];
  frame_t current;
  int next_id = 0;
  int tx_cycle = 0;
  int align_position = 0;
  int filler_mode = 0;
  logic [23:0] filler_time = 24'h123400;
  int driven_id = -1;
  int driven_cycle = 0;
  logic [3:0] driven_nibble = '0;
  int lanes_id = -1;
  int lanes_cycle = 0;
  logic [3:0] lanes_nibble = '0;
  int frames_sent = 0;

  function automatic logic [3:0] frame_nibble(frame_t frame, int cycle);
    logic [51:0] bits;
    bits = {frame.header, frame.payload};
    return bits[51 - 4 * cycle -: 4];
  endfunction

  function automatic frame_t filler_frame();
    frame_t frame;
    frame.id = -1;
    if (filler_mode == 1) begin
      frame.header = HEADER_MARKER;
      frame.payload = {16'h0000, filler_time, 8'h00};
    end else begin
      frame.header = ZERO;
      frame.payload = '0;
    end
    return frame;
  endfunction

  task automatic queue_frame(input logic [3:0] header, input logic [47:0] payload);
    frame_t frame;
    frame.header = header;
    frame.payload = payload;
    frame.id = next_id;
    next_id++;
    tx_queue.push_back(frame);
  endtask

  task automatic queue_hit(input logic [23:0] hit_time, input logic [15:0] pixel, input logic [7:0] tot);
    queue_frame(HEADER_HIT, {pixel, hit_time, tot});
  endtask

  task automatic queue_marker(input logic [23:0] marker_time);
    queue_frame(HEADER_MARKER, {16'h0000, marker_time, 8'h00});
  endtask

  // Drive each nibble at the falling edge. While the link is in reset the
  // stream is aligned so that the first nibble captured after release, which
  // the hunt takes as position 0, is frame cycle align_position. The frame in
  // progress at release is align_frame.
  frame_t align_frame;

  always @(negedge link_clk) begin
    if (!dut.link_rst_n) begin
      tx_cycle = align_position;
      current = align_frame;
      current.id = -1;
      driven_nibble = ZERO;
      driven_id = -1;
      driven_cycle = 0;
      link_data <= ZERO;
    end else begin
      if (tx_cycle == 0) begin
        if (tx_queue.size() > 0) begin
          current = tx_queue.pop_front();
          sent[current.id] = current;
          frames_sent++;
        end else begin
          current = filler_frame();
          current.id = next_id;
          next_id++;
          sent[current.id] = current;
        end
      end
      driven_nibble = frame_nibble(current, tx_cycle);
      driven_id = current.id;
      driven_cycle = tx_cycle;
      link_data <= driven_nibble;
      tx_cycle = (tx_cycle + 1) % 13;
    end
  end

  // deframer model
  logic [2:0] model_kind;
  logic       model_push;
  logic [47:0] model_payload;
  logic [7:0] model_history [13];
  int  model_position = 0;
  int  model_round = 0;
  int  model_candidate = -1;
  bit  model_locked = 0;
  int  model_lock_position = 0;
  bit  model_header_valid = 0;
  logic [3:0] model_header = '0;
  int  model_bad = 0;
  logic [47:0] model_shift = '0;
  bit  model_first = 1;
  logic model_relock_seen = 0;
  int  locks_seen = 0;
  int  restarts_seen = 0;
  int  last_lock_frame = -1;
  int  record_pushes = 0;
  int  nibble_round [longint];
  int  dut_locks = 0;
  int  dut_lock_round = -1;
  int  dut_errors = 0;
  int  dut_misplaced = 0;
  bit  dut_after_lock = 0;
  int  judged_end_id = 0;
  int  toggle_age = 0;
  int  full_losses = 0;
  logic toggle_last = 0;

  typedef struct {
    logic [2:0]  kind;
    logic [47:0] payload;
  } entry_t;

  entry_t pushed [$];

  function automatic longint lanes_key(int id, int cycle);
    return longint'(id) * 13 + cycle;
  endfunction

  task automatic model_restart();
    model_locked = 0;
    model_position = 0;
    model_round = 0;
    model_candidate = -1;
    for (int p = 0; p < 13; p++) begin
      model_history[p] = '0;
    end
  endtask

  initial begin
    model_restart();
    align_frame.header = ZERO;
    align_frame.payload = '0;
    align_frame.id = -1;
  end

  always @(posedge link_clk) begin
    logic [3:0] nibble;
    logic good;
    logic restart;
    logic relock;
    int present;
    int previous_candidate;
    int which;
    int round_now;
    bit hunting_now;
    nibble = lanes_nibble;
    round_now = model_round;
    hunting_now = !model_locked;
    if (!dut.link_rst_n) begin
      model_restart();
      model_header_valid = 0;
      model_bad = 0;
      model_shift = '0;
      model_first = 1;
      model_relock_seen = 0;
    end else begin
      relock = (dut.relock_synced != model_relock_seen);
      restart = model_first || relock;
      if (dut.u_deframer.restart !== restart) begin
        fail($sformatf("deframer restart %b, expected %b", dut.u_deframer.restart, restart));
      end
      if (relock) begin
        restarts_seen++;
      end
      model_first = 0;
      model_relock_seen = dut.relock_synced;
      good = (nibble == HEADER_HIT) || (nibble == HEADER_MARKER);
      model_push = 0;
      model_kind = 3'b000;
      model_payload = {model_shift[43:0], nibble};
      if (!model_locked) begin
        model_header_valid = 0;
        model_bad = 0;
        model_history[model_position] = {model_history[model_position][6:0], good};
        if (!restart) begin
          nibble_round[lanes_key(lanes_id, lanes_cycle)] = model_round;
        end
        if (model_position == 12) begin
          if (!restart) begin
            present = 0;
            which = -1;
            for (int p = 0; p < 13; p++) begin
              if ($countones(model_history[p]) >= 6) begin
                present++;
                which = p;
              end
            end
            previous_candidate = model_candidate;
            model_candidate = (present == 1 && model_history[which] == 8'hFF) ? which : -1;
            if (model_candidate >= 0 && previous_candidate == model_candidate) begin
              model_locked = 1;
              model_lock_position = which;
              model_push = 1;
              model_kind = 3'b100;
            end
          end
          model_round++;
        end
        model_position = (model_position + 1) % 13;
      end else begin
        if (model_position == model_lock_position) begin
          if (good) begin
            model_header_valid = 1;
            model_header = nibble;
            model_bad = 0;
          end else begin
            model_push = 1;
            model_kind = (model_bad == 3) ? 3'b011 : 3'b010;
            model_header_valid = 0;
            if (model_bad == 3) begin
              model_restart();
              model_position = -1;
            end else begin
              model_bad++;
            end
          end
        end else if (model_position == (model_lock_position + 12) % 13 && model_header_valid) begin
          model_push = 1;
          model_kind = (model_header == HEADER_MARKER) ? 3'b001 : 3'b000;
        end
        model_position = (model_position + 1) % 13;
      end
      if (restart) begin
        model_restart();
      end
      model_shift = {model_shift[43:0], nibble};

      // compare
      if (dut.u_deframer.push !== model_push) begin
        fail($sformatf("deframer push %b, model %b", dut.u_deframer.push, model_push));
      end else if (model_push && dut.u_deframer.push_kind !== model_kind) begin
        fail($sformatf("deframer kind %b, model %b", dut.u_deframer.push_kind, model_kind));
      end else if (model_push && !model_kind[2] && !model_kind[1] && dut.u_deframer.push_payload !== model_payload) begin
        fail($sformatf("deframer payload %h, model %h", dut.u_deframer.push_payload, model_payload));
      end
      if (model_push && model_kind == 3'b100) begin
        locks_seen++;
        last_lock_frame = lanes_id;
      end

      // Follow the deframer's own lock, so that a lock on a payload group
      // shows as a frame error or a misaligned record just after it.
      if (dut.u_deframer.push && dut.u_deframer.push_kind == 3'b100) begin
        dut_locks++;
        dut_lock_round = hunting_now ? round_now : -1;
        dut_after_lock = 1;
      end else if (dut.u_deframer.push && dut_after_lock && lanes_id >= 0 && lanes_id < judged_end_id) begin
        if (dut.u_deframer.push_kind[1]) begin
          dut_errors++;
        end else if (lanes_cycle != 12 || sent[lanes_id].payload !== dut.u_deframer.push_payload) begin
          dut_misplaced++;
        end
      end

      // records must be whole frames that were sent
      if (model_push && !model_kind[2] && !model_kind[1]) begin
        record_pushes++;
        if (lanes_id < 0 || lanes_cycle != 12) begin
          fail($sformatf("record pushed from frame %0d cycle %0d", lanes_id, lanes_cycle));
        end else if (sent[lanes_id].payload !== model_payload || sent[lanes_id].header !== model_header) begin
          fail($sformatf("record %h differs from frame %0d", model_payload, lanes_id));
        end
      end

      // every push enters the FIFO
      // An entry that finds the FIFO full is lost, which only a stopped
      // core clock allows.
      if (dut.u_deframer.push) begin
        entry_t entry;
        entry.kind = dut.u_deframer.push_kind;
        entry.payload = dut.u_deframer.push_payload;
        if (!dut.u_fifo.full) begin
          pushed.push_back(entry);
        end else if (core_clock_run) begin
          fail("link FIFO full");
        end else begin
          full_losses++;
        end
      end
    end

    // the monitor toggle changes every second link cycle
    if (dut.link_rst_n) begin
      toggle_age++;
      if (dut.u_monitor.toggle != toggle_last) begin
        if (toggle_age != 2) begin
          fail($sformatf("monitor toggle changed after %0d link cycles", toggle_age));
        end
        toggle_age = 0;
      end
    end else begin
      toggle_age = -1;
    end
    toggle_last = dut.u_monitor.toggle;

    // shadow of the capture flops
    if (dut.link_rst_n) begin
      lanes_id = driven_id;
      lanes_cycle = driven_cycle;
      lanes_nibble = driven_nibble;
    end else begin
      lanes_id = -1;
      lanes_cycle = 0;
      lanes_nibble = '0;
    end
  end

  // core side model
  bit  core_locked = 0;
  bit  core_open = 1;
  bit  core_predecessor_valid = 0;
  logic [23:0] core_predecessor = '0;
  int  core_quiet = 0;
  logic core_toggle_seen = 0;
  bit  core_relock = 0;
  bit  expect_valid = 0;
  bit  expect_marker = 0;
  logic [47:0] expect_data = '0;
  bit  expect_locked = 0;
  bit  expect_lock_event = 0;
  logic [LINK_COUNTS-1:0] expect_counts = '0;
  int  count_total [LINK_COUNTS];
  int  delivered = 0;
  int  lost_events = 0;
  logic [47:0] delivered_data [$];

  function automatic bit time_earlier(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return (difference != 0) && (difference < 24'h800000);
  endfunction

  always @(posedge clk) begin
    bit clear;
    bit changed;
    bit lost;
    bit lost_event;
    bit take;
    bit is_lock;
    bit is_error;
    bit is_unlock;
    bit is_record;
    bit start_drop;
    bit order_drop;
    bit deliver;
    bit before_start;
    logic [23:0] entry_time;
    logic [2:0] kind;
    logic [47:0] payload;
    logic [8:0] offset;

    // compare the outputs of the last edge
    if (rst_n) begin
      if (rec_valid !== expect_valid) begin
        fail($sformatf("rec_valid %b, model %b", rec_valid, expect_valid));
      end else if (expect_valid && (rec_marker !== expect_marker || rec_data !== expect_data)) begin
        fail($sformatf("record %b %h, model %b %h", rec_marker, rec_data, expect_marker, expect_data));
      end
      if (locked !== expect_locked) begin
        fail($sformatf("locked %b, model %b", locked, expect_locked));
      end
      if (lock_event !== expect_lock_event) begin
        fail($sformatf("lock_event %b, model %b", lock_event, expect_lock_event));
      end
      if (counts !== expect_counts) begin
        fail($sformatf("counts %b, model %b", counts, expect_counts));
      end
      if (rec_valid) begin
        delivered++;
        delivered_data.push_back(rec_data);
      end
      for (int n = 0; n < LINK_COUNTS; n++) begin
        count_total[n] += counts[n];
      end
    end

    if (!rst_n) begin
      core_locked = 0;
      core_open = 1;
      core_predecessor_valid = 0;
      core_predecessor = '0;
      core_quiet = 0;
      core_toggle_seen = 0;
      core_relock = 0;
      expect_valid = 0;
      expect_locked = 0;
      expect_lock_event = 0;
      expect_counts = '0;
      pushed.delete();
    end else begin
      if (dut.relock_toggle !== core_relock) begin
        fail("relock toggle differs from model");
      end
      clear = !enable;
      changed = (dut.u_monitor.toggle_synced != core_toggle_seen);
      lost = (core_quiet == 32);
      lost_event = !clear && !changed && core_quiet == 31;

      // the FIFO delivers what the deframer pushed, in order
      take = dut.entry_valid && !clear;
      kind = dut.entry_kind;
      payload = dut.entry_payload;
      if (take) begin
        if (pushed.size() == 0) begin
          fail("FIFO entry that was never pushed");
        end else begin
          entry_t entry;
          entry = pushed.pop_front();
          if (entry.kind !== kind || (!kind[2] && !kind[1] && entry.payload !== payload)) begin
            fail($sformatf("FIFO entry %b %h, pushed %b %h", kind, payload, entry.kind, entry.payload));
          end
        end
      end
      if (clear) begin
        pushed.delete();
      end

      is_lock = take && kind[2];
      is_error = take && kind[1];
      is_unlock = is_error && kind[0];
      is_record = take && !kind[2] && !kind[1] && core_locked;
      entry_time = payload[31:8];
      offset = entry_time[23:15] - start_orbit;
      before_start = offset >= 256;
      start_drop = is_record && !(core_open && !run_arm) && before_start;
      order_drop = is_record && !start_drop && (core_predecessor_valid && !run_arm) && time_earlier(entry_time, core_predecessor);
      deliver = is_record && !start_drop && !order_drop;

      expect_valid = deliver;
      expect_marker = kind[0];
      expect_data = payload;
      expect_lock_event = is_lock;
      expect_counts = '0;
      expect_counts[LINK_COUNT_RECORD] = deliver && !kind[0];
      expect_counts[LINK_COUNT_MARKER] = deliver && kind[0];
      expect_counts[LINK_COUNT_FRAME_ERROR] = is_error;
      expect_counts[LINK_COUNT_ORDER_ERROR] = order_drop;
      expect_counts[LINK_COUNT_START_DROP] = start_drop;
      expect_counts[LINK_COUNT_CLOCK_LOSS] = lost_event;
      if (lost_event) begin
        lost_events++;
      end

      // state
      if (clear || lost_event || is_unlock) begin
        core_locked = 0;
      end else if (is_lock) begin
        core_locked = 1;
      end
      expect_locked = core_locked;
      if (core_locked && lost) begin
        fail("locked while the link clock is lost");
      end
      if (clear || (is_record && !before_start)) begin
        core_open = 1;
      end else if (run_arm) begin
        core_open = 0;
      end
      if (clear || is_lock) begin
        core_predecessor_valid = 0;
      end else if (deliver) begin
        core_predecessor_valid = 1;
        core_predecessor = entry_time;
      end else if (run_arm) begin
        core_predecessor_valid = 0;
      end
      if (clear) begin
        core_relock = 0;
      end else if (lost_event) begin
        core_relock = !core_relock;
      end
      if (clear || changed) begin
        core_quiet = 0;
      end else if (!lost) begin
        core_quiet++;
      end
      core_toggle_seen = dut.u_monitor.toggle_synced;
    end
  end

  // stimulus helpers
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic link_cycles(input int n);
    repeat (n) @(posedge link_clk);
  endtask

  task automatic set_enable(input logic value);
    @(posedge clk);
    enable <= value;
  endtask

  // hold the link disabled for the minimum of 10 core cycles
  task automatic restart_link(input int position);
    set_enable(1'b0);
    core_cycles(9);
    align_position = position;
    set_enable(1'b1);
  endtask

  task automatic arm(input logic [8:0] start);
    @(posedge clk);
    start_orbit <= start;
    run_arm <= 1'b1;
    @(posedge clk);
    run_arm <= 1'b0;
  endtask

  task automatic wait_sent();
    while (tx_queue.size() > 0) begin
      link_cycles(1);
    end
    link_cycles(13);
    core_cycles(8);
  endtask

  task automatic wait_lock(input int limit);
    int waited;
    waited = 0;
    while (!locked && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (!locked) begin
      fail("no lock");
    end
  endtask

  function automatic logic [3:0] plain_nibble();
    logic [3:0] value;
    do begin
      value = 4'($urandom_range(0, 15));
    end while (value == HEADER_HIT || value == HEADER_MARKER);
    return value;
  endfunction

  function automatic logic [47:0] plain_payload();
    logic [47:0] value;
    for (int n = 0; n < 12; n++) begin
      value[4 * n +: 4] = plain_nibble();
    end
    return value;
  endfunction

  function automatic logic [3:0] bad_header();
    logic [3:0] value;
    do begin
      value = 4'($urandom_range(0, 15));
    end while (value == HEADER_HIT || value == HEADER_MARKER);
    return value;
  endfunction

  function automatic logic [23:0] make_time(int orbit, int bucket, int fine);
    return {9'(orbit), 10'(bucket), 5'(fine)};
  endfunction

  // tests
  task automatic test_reset_state();
    begin_test("reset");
    if (locked !== 1'b0 || rec_valid !== 1'b0 || counts !== '0 || lock_event !== 1'b0) begin
      fail("outputs not idle after reset");
    end
    end_test();
  endtask

  // Lock round that the frame lock rule gives for a hunt in which every
  // header is good from first_header_round on except the one in
  // error_round (-1 for none), and one payload group imitates a header in
  // every round up to imitation_round and in none after. The true position
  // is full 8 rounds after its last bad check, and the group stops being
  // present once 3 of its last 8 checks are bad. The lock follows at the
  // next round end.
  function automatic int rule_lock_round(int first_header_round, int error_round, int imitation_round);
    int wins;
    wins = first_header_round + 7;
    if (error_round >= 0 && error_round + 8 > wins) begin
      wins = error_round + 8;
    end
    if (imitation_round + 3 > wins) begin
      wins = imitation_round + 3;
    end
    return wins + 1;
  endfunction

  // Judge one hunt by the deframer's own pushes: one lock, at the round end
  // that the rule gives, and only whole frames after it.
  task automatic judge_hunt(input int first_id, input int error_id, input int imitation_id, input int group,
                            input int locks_before, input int errors_before, input int misplaced_before,
                            output string verdict);
    int header_round;
    int error_round;
    int imitation_round;
    int expected;
    verdict = "unjudged";
    if (!nibble_round.exists(lanes_key(first_id, 0)) || !nibble_round.exists(lanes_key(imitation_id, group)) ||
        (error_id >= 0 && !nibble_round.exists(lanes_key(error_id, 0)))) begin
      fail("bench: a judged nibble was not seen in the hunt");
      return;
    end
    header_round = nibble_round[lanes_key(first_id, 0)];
    error_round = (error_id >= 0) ? nibble_round[lanes_key(error_id, 0)] : -1;
    imitation_round = nibble_round[lanes_key(imitation_id, group)];
    expected = rule_lock_round(header_round, error_round, imitation_round);
    verdict = "ok";
    if (dut_locks == locks_before + 1 && dut_lock_round != expected) begin
      verdict = $sformatf("round %0d not %0d", dut_lock_round, expected);
    end
    if (dut_errors != errors_before || dut_misplaced != misplaced_before || dut_locks != locks_before + 1) begin
      verdict = $sformatf("false lock, %0d locks", dut_locks - locks_before);
    end
    if (dut_errors != errors_before || dut_misplaced != misplaced_before) begin
      fail($sformatf("false lock: %0d frame errors and %0d misaligned records after the lock in round %0d (error in round %0d, imitation to round %0d)",
                     dut_errors - errors_before, dut_misplaced - misplaced_before, dut_lock_round, error_round, imitation_round));
    end
    if (dut_locks != locks_before + 1) begin
      fail($sformatf("%0d locks, expected 1", dut_locks - locks_before));
    end else if (dut_lock_round != expected) begin
      fail($sformatf("lock at round end %0d, the rule gives %0d (error in round %0d, imitation to round %0d)",
                     dut_lock_round, expected, error_round, imitation_round));
    end
  endtask

  // R13 and S5: payload nibble equal to a header code at every hunt position
  task automatic test_false_lock();
    logic [3:0] codes [2];
    int first_id;
    int first_plain;
    int delivered_before;
    string verdict;
    int locks_before;
    int errors_before;
    int misplaced_before;
    logic [47:0] payload;
    codes[0] = HEADER_HIT;
    codes[1] = HEADER_MARKER;
    for (int position = 0; position < 13; position++) begin
      for (int code = 0; code < 2; code++) begin
        begin_test($sformatf("R13 hunt position %0d orbit code %h%s", position, codes[code], (position == 1) ? " (S5)" : ""));
        filler_mode = 0;
        payload = plain_payload();
        payload[31:28] = codes[code];
        align_frame.header = HEADER_HIT;
        align_frame.payload = payload;
        restart_link(position);
        first_id = next_id;
        for (int n = 0; n < 24; n++) begin
          payload = plain_payload();
          payload[31:28] = codes[code];
          queue_frame((n % 3 == 0) ? HEADER_MARKER : HEADER_HIT, payload);
        end
        first_plain = next_id;
        for (int n = 0; n < 12; n++) begin
          payload = plain_payload();
          queue_frame((n % 3 == 0) ? HEADER_MARKER : HEADER_HIT, payload);
        end
        judged_end_id = next_id;
        locks_before = dut_locks;
        errors_before = dut_errors;
        misplaced_before = dut_misplaced;
        delivered_before = delivered;
        wait_sent();
        judge_hunt(first_id, -1, first_plain - 1, 5, locks_before, errors_before, misplaced_before, verdict);
        if (!locked) begin
          fail("not locked after the plain frames");
        end
        for (int n = delivered_before; n < delivered; n++) begin
          if (delivered_data[n][31:28] == codes[code]) begin
            fail("record from the ambiguous frames delivered");
          end
        end
        end_test();
      end
    end
    align_frame.header = ZERO;
    align_frame.payload = '0;
  endtask

  // A header error at the true position in each of the 10 rounds of the
  // decision (8 rounds of checks and 2 round ends), while each payload
  // group in turn imitates a header from the hunt start until at least 2
  // rounds after the error. The hunt starts at a different frame cycle in
  // every case.
  task automatic test_header_error_lock();
    logic [47:0] payload;
    logic [3:0] code;
    logic [3:0] header;
    int first_id;
    int imitation_frames;
    int locks_before;
    int errors_before;
    int misplaced_before;
    string verdict;
    for (int offset = 0; offset < 10; offset++) begin
      begin_test($sformatf("header error in frame %0d of an imitating payload group", offset));
      imitation_frames = (offset + 3 > 10) ? offset + 3 : 10;
      for (int group = 1; group <= 12; group++) begin
        code = ((offset + group) % 2 == 0) ? HEADER_HIT : HEADER_MARKER;
        filler_mode = 0;
        payload = plain_payload();
        payload[51 - 4 * group -: 4] = code;
        align_frame.header = HEADER_HIT;
        align_frame.payload = payload;
        restart_link((group + 5 * offset) % 13);
        first_id = next_id;
        for (int n = 0; n < imitation_frames + 13; n++) begin
          payload = plain_payload();
          if (n < imitation_frames) begin
            payload[51 - 4 * group -: 4] = code;
          end
          if (n == offset) begin
            header = bad_header();
          end else begin
            header = (n % 3 == 0) ? HEADER_MARKER : HEADER_HIT;
          end
          queue_frame(header, payload);
        end
        judged_end_id = next_id;
        locks_before = dut_locks;
        errors_before = dut_errors;
        misplaced_before = dut_misplaced;
        wait_sent();
        judge_hunt(first_id, first_id + offset, first_id + imitation_frames - 1, group,
                   locks_before, errors_before, misplaced_before, verdict);
        $display("%0t header error in frame %0d, payload group %0d: %s", $time, offset, group, verdict);
      end
      end_test();
    end
    align_frame.header = ZERO;
    align_frame.payload = '0;
  endtask

  // A burst of five bad headers unlocks and then clears the header count in
  // the first hunt round, while the orbit nibble keeps imitating a header.
  // The hunt must stay unlocked until the imitation ends.
  task automatic test_burst_false_lock();
    logic [47:0] payload;
    int first_good;
    begin_test("R13 hunt after a burst of five bad headers");
    filler_mode = 0;
    restart_link(3);
    for (int n = 0; n < 14; n++) begin
      queue_hit(make_time(300, 100 + n, 0), 16'h0707, 8'd1);
    end
    wait_lock(3000);
    wait_sent();

    // orbit 336 puts a header code into orbit bits [8:5] while locked
    for (int n = 0; n < 4; n++) begin
      queue_hit(make_time(336, 110 + n, 0), 16'h0707, 8'd1);
    end
    wait_sent();
    for (int n = 0; n < 5; n++) begin
      payload = {16'h0707, make_time(336, 120 + n, 0), 8'd1};
      queue_frame(bad_header(), payload);
    end
    first_good = next_id;
    for (int n = 0; n < 16; n++) begin
      queue_hit(make_time(336, 130 + n, 0), 16'h0707, 8'd1);
    end
    wait_sent();
    if (last_lock_frame >= first_good && locked) begin
      fail("locked on the orbit nibble instead of the header");
    end

    // once the orbit nibble moves on, the true header wins
    for (int n = 0; n < 16; n++) begin
      queue_hit(make_time(368, 150 + n, 0), 16'h0707, 8'd1);
    end
    wait_sent();
    if (!locked) begin
      fail("no lock after the orbit nibble changed");
    end
    end_test();
  endtask

  // idle markers only, constant and rising
  task automatic test_idle_stream();
    int before_count;
    int lock_cycle;
    begin_test("idle-only stream, constant marker");
    filler_mode = 1;
    filler_time = 24'h123400;
    restart_link(5);
    lock_cycle = 0;
    while (!locked && lock_cycle < 2000) begin
      core_cycles(1);
      lock_cycle++;
    end
    if (!locked) begin
      fail("no lock on idle markers");
    end
    before_count = count_total[LINK_COUNT_MARKER];
    core_cycles(300);
    if (count_total[LINK_COUNT_MARKER] - before_count < 20) begin
      fail("markers not delivered");
    end
    end_test();

    begin_test("idle-only stream, rising markers");
    filler_mode = 0;
    restart_link(9);
    for (int n = 0; n < 40; n++) begin
      queue_marker(make_time(3, 40 + 7 * n, n % 32));
    end
    wait_sent();
    if (!locked) begin
      fail("no lock on rising markers");
    end
    end_test();
  endtask

  // four bad headers unlock, three do not
  task automatic test_unlock();
    int errors_before;
    int locks_before;
    begin_test("unlock after 4 bad headers and relock");
    filler_mode = 1;
    filler_time = 24'h010200;
    restart_link(2);
    wait_lock(2000);
    filler_mode = 0;
    errors_before = count_total[LINK_COUNT_FRAME_ERROR];
    locks_before = locks_seen;
    queue_hit(make_time(1, 10, 0), 16'h0101, 8'd3);
    queue_frame(bad_header(), plain_payload());
    queue_hit(make_time(1, 11, 0), 16'h0102, 8'd3);
    for (int n = 0; n < 3; n++) begin
      queue_frame(bad_header(), plain_payload());
    end
    queue_hit(make_time(1, 12, 0), 16'h0103, 8'd3);
    wait_sent();
    if (!locked) begin
      fail("unlocked after three bad headers");
    end
    for (int n = 0; n < 4; n++) begin
      queue_frame(bad_header(), plain_payload());
    end
    queue_hit(make_time(1, 13, 0), 16'h0104, 8'd3);
    while (tx_queue.size() > 0 && locked) begin
      core_cycles(1);
    end
    wait_sent();
    if (locked) begin
      fail("still locked after four bad headers");
    end
    if (count_total[LINK_COUNT_FRAME_ERROR] - errors_before != 8) begin
      fail($sformatf("frame errors %0d, expected 8", count_total[LINK_COUNT_FRAME_ERROR] - errors_before));
    end
    for (int n = 0; n < 20; n++) begin
      queue_hit(make_time(1, 20 + n, 0), 16'h0107, 8'(n));
    end
    wait_sent();
    if (!locked || locks_seen != locks_before + 1) begin
      fail("no relock");
    end
    end_test();
  endtask

  // stop the link clock in mid-traffic, then restart it
  task automatic test_clock_loss();
    int losses_before;
    int restarts_before;
    int records_before;
    int waited;
    begin_test("clock monitor");
    filler_mode = 0;
    restart_link(0);
    for (int n = 0; n < 30; n++) begin
      queue_hit(make_time(2, n, 0), 16'h0202, 8'(n));
    end
    wait_lock(2000);
    link_cycles(40);
    losses_before = count_total[LINK_COUNT_CLOCK_LOSS];
    restarts_before = restarts_seen;
    link_clock_run = 1'b0;
    waited = 0;
    while (locked && waited < 100) begin
      core_cycles(1);
      waited++;
    end
    if (waited < 32 || waited > 40) begin
      fail($sformatf("lock dropped %0d cycles after the clock stopped", waited));
    end
    core_cycles(100);
    if (count_total[LINK_COUNT_CLOCK_LOSS] - losses_before != 1) begin
      fail("clock loss not counted once");
    end
    records_before = count_total[LINK_COUNT_RECORD];
    link_clock_run = 1'b1;
    core_cycles(20);
    if (restarts_seen != restarts_before + 1) begin
      fail("no relock request in the link domain");
    end
    for (int n = 0; n < 30; n++) begin
      queue_hit(make_time(2, 100 + n, 0), 16'h0203, 8'(n));
    end
    wait_sent();
    if (!locked) begin
      fail("no relock after the clock returned");
    end
    if (count_total[LINK_COUNT_RECORD] - records_before < 10) begin
      fail("records do not flow after relock");
    end
    if (count_total[LINK_COUNT_CLOCK_LOSS] - losses_before != 1) begin
      fail("clock loss counted again");
    end
    end_test();
  endtask

  // S1: the filter opens once and stays open over more than 256 orbits
  task automatic test_start_filter();
    int drops_before;
    int records_before;
    begin_test("start-orbit filter S1");
    filler_mode = 0;
    restart_link(7);
    for (int n = 0; n < 14; n++) begin
      queue_marker(make_time(80, n, 0));
    end
    wait_lock(3000);
    wait_sent();
    arm(9'd100);
    drops_before = count_total[LINK_COUNT_START_DROP];
    records_before = count_total[LINK_COUNT_RECORD];
    for (int orbit = 90; orbit < 100; orbit++) begin
      queue_hit(make_time(orbit, 5, 1), 16'h0303, 8'd1);
    end
    wait_sent();
    arm(9'd100);
    queue_hit(make_time(356, 5, 1), 16'h0303, 8'd1);
    wait_sent();
    if (count_total[LINK_COUNT_START_DROP] - drops_before != 11) begin
      fail($sformatf("start drops %0d, expected 11", count_total[LINK_COUNT_START_DROP] - drops_before));
    end
    drops_before++;
    if (count_total[LINK_COUNT_RECORD] != records_before) begin
      fail("record before the start orbit delivered");
    end
    for (int step = 0; step < 45; step++) begin
      queue_hit(make_time((100 + 10 * step) % 512, 5, 1), 16'h0304, 8'd1);
    end
    wait_sent();
    if (count_total[LINK_COUNT_RECORD] - records_before != 45) begin
      fail($sformatf("records %0d after the start orbit, expected 45", count_total[LINK_COUNT_RECORD] - records_before));
    end
    if (count_total[LINK_COUNT_START_DROP] - drops_before != 10) begin
      fail("filter closed again");
    end
    arm(9'd60);
    drops_before = count_total[LINK_COUNT_START_DROP];
    records_before = count_total[LINK_COUNT_RECORD];
    queue_hit(make_time(55, 5, 1), 16'h0309, 8'd1);
    queue_hit(make_time(60, 5, 1), 16'h0306, 8'd1);
    queue_hit(make_time(59, 5, 1), 16'h0307, 8'd1);
    wait_sent();
    if (count_total[LINK_COUNT_START_DROP] - drops_before != 1 || count_total[LINK_COUNT_RECORD] - records_before != 1) begin
      fail("second arm did not close the filter once");
    end
    end_test();
  endtask

  // arm in the cycle in which an entry is taken
  task automatic arm_with_next_entry(input logic [8:0] start);
    @(posedge clk);
    start_orbit <= start;
    while (dut.u_fifo.u_write_pointer_sync.stage_1 == dut.u_fifo.u_write_pointer_sync.async_in &&
           dut.u_fifo.u_write_pointer_sync.stage_1 == dut.u_fifo.write_gray_synced) begin
      @(posedge clk);
    end
    while (dut.u_fifo.u_write_pointer_sync.stage_1 == dut.u_fifo.write_gray_synced) begin
      @(posedge clk);
    end
    run_arm <= 1'b1;
    @(posedge clk);
    if (!dut.entry_valid) begin
      fail("arm missed the entry");
    end
    run_arm <= 1'b0;
  endtask

  task automatic test_arm_with_entry();
    int drops_before;
    int records_before;
    int order_before;
    begin_test("arm in the cycle of an entry");
    filler_mode = 0;
    restart_link(8);
    for (int n = 0; n < 14; n++) begin
      queue_marker(make_time(200, 50, 0));
    end
    wait_lock(3000);
    wait_sent();
    drops_before = count_total[LINK_COUNT_START_DROP];
    records_before = count_total[LINK_COUNT_RECORD];
    order_before = count_total[LINK_COUNT_ORDER_ERROR];
    queue_hit(make_time(199, 3, 0), 16'h0808, 8'd1);
    arm_with_next_entry(9'd200);
    wait_sent();
    if (count_total[LINK_COUNT_START_DROP] - drops_before != 1 || count_total[LINK_COUNT_ORDER_ERROR] != order_before) begin
      fail("entry with the arm not taken by the closed filter");
    end
    queue_hit(make_time(200, 60, 0), 16'h0809, 8'd1);
    queue_hit(make_time(200, 70, 0), 16'h0809, 8'd1);
    wait_sent();
    queue_hit(make_time(200, 10, 0), 16'h0809, 8'd1);
    arm_with_next_entry(9'd200);
    wait_sent();
    if (count_total[LINK_COUNT_RECORD] - records_before != 3 || count_total[LINK_COUNT_ORDER_ERROR] != order_before) begin
      fail("entry with the arm compared with the old predecessor");
    end
    end_test();
  endtask

  // order check, cleared by lock and by arm
  task automatic test_order();
    int order_before;
    int records_before;
    begin_test("order check");
    filler_mode = 0;
    restart_link(11);
    for (int n = 0; n < 14; n++) begin
      queue_marker(make_time(0, 1, 0));
    end
    wait_lock(3000);
    wait_sent();
    arm(9'd0);
    order_before = count_total[LINK_COUNT_ORDER_ERROR];
    records_before = count_total[LINK_COUNT_RECORD];
    queue_hit(make_time(0, 31, 8), 16'h0401, 8'd1);
    queue_hit(make_time(0, 31, 18), 16'h0402, 8'd1);
    queue_hit(make_time(0, 31, 13), 16'h0403, 8'd1);
    queue_hit(make_time(0, 31, 18), 16'h0404, 8'd1);
    queue_marker(make_time(0, 31, 17));
    queue_hit(make_time(0, 31, 28), 16'h0409, 8'd1);
    wait_sent();
    if (count_total[LINK_COUNT_ORDER_ERROR] - order_before != 2 || count_total[LINK_COUNT_RECORD] - records_before != 4) begin
      fail("order check wrong");
    end
    for (int n = 0; n < 4; n++) begin
      queue_frame(ZERO, '0);
    end
    for (int n = 0; n < 20; n++) begin
      queue_hit(make_time(0, 15, n), 16'h0406, 8'd1);
    end
    wait_sent();
    if (count_total[LINK_COUNT_ORDER_ERROR] - order_before != 2) begin
      fail("predecessor kept over a relock");
    end
    arm(9'd0);
    order_before = count_total[LINK_COUNT_ORDER_ERROR];
    queue_hit(make_time(0, 2, 0), 16'h0407, 8'd1);
    wait_sent();
    if (count_total[LINK_COUNT_ORDER_ERROR] != order_before) begin
      fail("predecessor kept over an arm");
    end
    queue_hit(make_time(0, 40, 5), 16'h0408, 8'd1);
    queue_marker(make_time(0, 40, 20));
    queue_hit(make_time(0, 40, 10), 16'h040a, 8'd1);
    wait_sent();
    if (count_total[LINK_COUNT_ORDER_ERROR] - order_before != 1) begin
      fail("a delivered marker is not the predecessor");
    end
    end_test();
  endtask

  // Stop the core clock while frames arrive. The FIFO keeps the first four
  // entries, later ones are lost without a count, and the kept ones leave in
  // order once the clock runs again.
  task automatic test_core_stop();
    int records_before;
    int losses_before;
    begin_test("core clock stopped with a full link FIFO");
    filler_mode = 0;
    restart_link(6);
    for (int n = 0; n < 14; n++) begin
      queue_marker(make_time(0, 1, 0));
    end
    wait_lock(3000);
    wait_sent();
    arm(9'd0);
    records_before = count_total[LINK_COUNT_RECORD];
    losses_before = full_losses;
    for (int n = 0; n < 12; n++) begin
      queue_hit(make_time(0, 50 + n, 0), 16'(16'h0500 + n), 8'd1);
    end
    link_cycles(20);
    core_clock_run = 1'b0;
    link_cycles(13 * 10);
    core_clock_run = 1'b1;
    wait_sent();
    if (full_losses == losses_before) begin
      fail("the FIFO never filled while the core clock was stopped");
    end
    if (count_total[LINK_COUNT_RECORD] - records_before != 12 - (full_losses - losses_before)) begin
      fail($sformatf("%0d records delivered, %0d lost at the full FIFO",
                     count_total[LINK_COUNT_RECORD] - records_before, full_losses - losses_before));
    end
    end_test();
  endtask

  // link enable and core reset as resets in mid-traffic
  task automatic test_enable_reset();
    int records_before;
    begin_test("link enable in mid-traffic");
    filler_mode = 0;
    restart_link(4);
    for (int n = 0; n < 40; n++) begin
      queue_hit(make_time(4, n, 0), 16'h0601, 8'(n));
    end
    wait_lock(2000);
    link_cycles(100);
    @(posedge clk);
    enable <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (locked || rec_valid) begin
      fail("link still active during disable");
    end
    core_cycles(8);
    records_before = count_total[LINK_COUNT_RECORD];
    align_position = 6;
    enable <= 1'b1;
    run_arm <= 1'b1;
    start_orbit <= 9'd4;
    @(posedge clk);
    run_arm <= 1'b0;
    wait_sent();
    for (int n = 0; n < 20; n++) begin
      queue_hit(make_time(4, 200 + n, 0), 16'h0602, 8'(n));
    end
    wait_sent();
    if (!locked || count_total[LINK_COUNT_RECORD] - records_before < 15) begin
      fail("no traffic after re-enable");
    end
    end_test();

    begin_test("core reset in mid-traffic");
    for (int n = 0; n < 40; n++) begin
      queue_hit(make_time(5, n, 0), 16'h0603, 8'(n));
    end
    link_cycles(120);
    @(posedge clk);
    rst_n <= 1'b0;
    tx_queue.delete();
    core_cycles(3);
    if (locked || rec_valid || counts != '0) begin
      fail("outputs active in reset");
    end
    rst_n <= 1'b1;
    wait_sent();
    records_before = count_total[LINK_COUNT_RECORD];
    for (int n = 0; n < 20; n++) begin
      queue_hit(make_time(300, 300 + n, 0), 16'h0604, 8'(n));
    end
    wait_sent();
    if (!locked) begin
      fail("no lock after core reset");
    end
    if (count_total[LINK_COUNT_RECORD] - records_before < 10) begin
      fail("records of orbit 300 held back after reset");
    end
    end_test();
  endtask

  // test mode takes the link reset from the pin
  task automatic test_scan_reset();
    begin_test("test mode reset");
    @(posedge clk);
    enable <= 1'b0;
    test_mode <= 1'b1;
    chip_rst_n <= 1'b1;
    core_cycles(2);
    if (dut.link_rst_n !== 1'b1) begin
      fail("link reset does not follow the pin in test mode");
    end
    chip_rst_n <= 1'b0;
    core_cycles(1);
    if (dut.link_rst_n !== 1'b0) begin
      fail("link reset does not follow the pin in test mode");
    end
    test_mode <= 1'b0;
    chip_rst_n <= 1'b1;
    core_cycles(10);
    end_test();
  endtask

  // random traffic against the models
  task automatic test_random(input int seed_round, input realtime half_period);
    logic [23:0] random_time;
    begin_test($sformatf("random traffic %0d", seed_round));
    link_half_period = half_period;
    filler_mode = 0;
    restart_link($urandom_range(0, 12));
    random_time = make_time($urandom_range(0, 511), 0, 0);
    for (int burst = 0; burst < 60; burst++) begin
      int choice;
      choice = $urandom_range(0, 99);
      for (int n = 0; n < $urandom_range(1, 12); n++) begin
        int kind;
        kind = $urandom_range(0, 99);
        random_time = random_time + 24'($urandom_range(0, 900));
        if (kind < 6) begin
          queue_frame(bad_header(), plain_payload());
        end else if (kind < 10) begin
          queue_hit(random_time - 24'($urandom_range(1, 300)), 16'($urandom), 8'($urandom));
        end else if (kind < 30) begin
          queue_marker(random_time);
        end else begin
          queue_hit(random_time, 16'($urandom), 8'($urandom));
        end
      end
      if (choice < 4) begin
        for (int n = 0; n < 4; n++) begin
          queue_frame(bad_header(), plain_payload());
        end
      end
      while (tx_queue.size() > 2) begin
        link_cycles(1);
      end
      if (choice >= 10 && choice < 14) begin
        arm(random_time[23:15] + 9'($urandom_range(0, 3)));
      end else if (choice >= 14 && choice < 17) begin
        link_cycles($urandom_range(0, 12));
        link_clock_run = 1'b0;
        core_cycles($urandom_range(5, 80));
        link_clock_run = 1'b1;
      end else if (choice >= 17 && choice < 20) begin
        core_cycles($urandom_range(0, 12));
        restart_link($urandom_range(0, 12));
      end
    end
    wait_sent();
    if (delivered == 0) begin
      fail("nothing delivered");
    end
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
    for (int n = 0; n < LINK_COUNTS; n++) begin
      count_total[n] = 0;
    end
    rst_n = 1'b0;
    chip_rst_n = 1'b0;
    core_cycles(5);
    rst_n <= 1'b1;
    chip_rst_n <= 1'b1;
    core_cycles(5);
    test_reset_state();
    test_false_lock();
    test_header_error_lock();
    test_burst_false_lock();
    test_idle_stream();
    test_unlock();
    test_clock_loss();
    test_start_filter();
    test_order();
    test_core_stop();
    test_arm_with_entry();
    test_enable_reset();
    test_scan_reset();
    test_random(1, 5.07);
    test_random(2, 4.96);
    test_random(3, 5.21);
    $display("totals: records %0d markers %0d frame errors %0d order errors %0d start drops %0d clock losses %0d", count_total[0], count_total[1], count_total[2], count_total[3], count_total[6], count_total[7]);
    $display("deliveries %0d, locks %0d, clock losses %0d, checks done with %0d errors", delivered, locks_seen, lost_events, errors);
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
