// Coincidence window unit testbench

module coinc_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import roc_pkg::*;

  parameter int WINDOW_DEPTH = 32;

  localparam int STEP_ITEM  = 0;
  localparam int STEP_ARM   = 1;
  localparam int STEP_FLUSH = 2;
  localparam int STEP_DRAIN = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   run_arm = 1'b0;
  logic                   flush = 1'b0;
  logic [7:0]             coinc_time = 8'd16;
  logic [10:0]            harmonic = 11'd1024;
  logic                   in_valid = 1'b0;
  item_t                  in_item = '0;
  logic [2:0]             in_class = '0;
  logic                   in_ready;
  logic                   out_valid;
  event_t                 out_event;
  logic                   out_ready = 1'b1;
  logic [CHIP_COUNTS-1:0] counts;

  coinc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .run_arm    (run_arm),
    .flush      (flush),
    .coinc_time (coinc_time),
    .harmonic   (harmonic),
    .in_valid   (in_valid),
    .in_item    (in_item),
    .in_class   (in_class),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_event  (out_event),
    .out_ready  (out_ready),
    .counts     (counts),
    .empty      ()
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // record and item builders
  function automatic roc_time_t make_time(int orbit, int bucket, int fine);
    return {9'(orbit), 10'(bucket), 5'(fine)};
  endfunction

  function automatic item_t make_hit(int link, int row, int column, roc_time_t hit_time, int tot);
    item_t item;
    item.marker = 1'b0;
    item.link   = 3'(link);
    item.record = {8'(row), 8'(column), hit_time, 8'(tot)};
    return item;
  endfunction

  // a marker's other bits carry no meaning, so fill them
  function automatic item_t make_marker(roc_time_t marker_time, logic [15:0] junk_pixel = 16'($urandom),
                                        logic [7:0] junk_tot = 8'($urandom));
    item_t item;
    item.marker = 1'b1;
    item.link   = 3'd0;
    item.record = {junk_pixel, marker_time, junk_tot};
    return item;
  endfunction

  // stimulus and what was seen
  typedef struct {
    item_t      item;
    logic [2:0] gate_class;
  } stimulus_t;

  typedef struct {
    int          kind;
    item_t       item;
    logic [2:0]  gate_class;
    logic [7:0]  coinc_time;
    logic [10:0] harmonic;
  } step_t;

  stimulus_t send_queue [$];
  step_t     steps [$];
  event_t    seen [$];
  int        seen_cycle [$];
  int        accept_cycle [$];
  int        valid_percent = 100;
  int        ready_percent = 100;
  int        cycle = 0;
  int        merges_seen = 0;
  int        forced_seen = 0;
  int        protocol_errors = 0;
  logic      arm_after_accept = 1'b0;
  logic      last_out_valid = 1'b0;
  logic      last_out_ready = 1'b0;
  event_t    last_out_event = '0;

  function automatic void send(item_t item, logic [2:0] gate_class);
    stimulus_t stimulus;
    stimulus.item       = item;
    stimulus.gate_class = gate_class;
    send_queue.push_back(stimulus);
  endfunction

  // drive the input and the output ready, and watch both sides
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (run_arm) begin
        steps.push_back('{STEP_ARM, '0, '0, coinc_time, harmonic});
      end
      if (in_valid && in_ready) begin
        steps.push_back('{STEP_ITEM, in_item, in_class, coinc_time, harmonic});
        accept_cycle.push_back(cycle);
        void'(send_queue.pop_front());
        if (arm_after_accept) begin
          run_arm          <= 1'b1;
          arm_after_accept <= 1'b0;
        end
      end
      if (run_arm) begin
        run_arm <= 1'b0;
      end
      if (out_valid && out_ready) begin
        seen.push_back(out_event);
        seen_cycle.push_back(cycle);
        if (out_event.reserved != '0) begin
          protocol_errors++;
        end
      end
      if (last_out_valid && !last_out_ready && (!out_valid || out_event != last_out_event)) begin
        protocol_errors++;
      end
      if (counts[COUNT_WINDOW_MERGE]) begin
        merges_seen++;
      end
      if (counts[COUNT_WINDOW_FORCED]) begin
        forced_seen++;
      end
      last_out_valid <= out_valid;
      last_out_ready <= out_ready;
      last_out_event <= out_event;

      // keep an offered item until it is taken
      if (!(in_valid && !in_ready)) begin
        if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_item  <= send_queue[0].item;
          in_class <= send_queue[0].gate_class;
        end else begin
          in_valid <= 1'b0;
        end
      end
      out_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // reference model
  typedef struct {
    logic [2:0]  link;
    logic [15:0] pixel;
    roc_time_t   first_time;
    roc_time_t   deadline;
    logic [2:0]  gate_class;
    int          largest;
    int          sum;
  } model_entry_t;

  model_entry_t window [$];
  event_t       expected [$];
  logic         model_newest_valid = 1'b0;
  roc_time_t    model_newest = '0;
  int           expected_merges = 0;
  int           expected_forced = 0;

  function automatic roc_time_t model_deadline(roc_time_t hit_time, int coinc, int buckets);
    int position;
    int orbit;
    position = int'(hit_time[14:0]) + coinc;
    orbit    = int'(hit_time[23:15]);
    if (position >= buckets * 32) begin
      position = position - buckets * 32;
      orbit    = (orbit + 1) % 512;
    end
    return {9'(orbit), 15'(position)};
  endfunction

  function automatic event_t entry_event(model_entry_t entry);
    event_t released;
    released            = '0;
    released.orbit      = entry.first_time[23:15];
    released.link       = entry.link;
    released.pixel      = entry.pixel;
    released.bucket     = entry.first_time[14:5];
    released.fine       = entry.first_time[4:0];
    released.gate_class = entry.gate_class;
    released.tot        = 11'(entry.sum);
    return released;
  endfunction

  function automatic bit model_match(model_entry_t entry, item_t hit);
    int row_difference;
    int column_difference;
    row_difference    = int'(hit.record[47:40]) - int'(entry.pixel[15:8]);
    column_difference = int'(hit.record[39:32]) - int'(entry.pixel[7:0]);
    return (entry.link == hit.link)
        && (row_difference >= -1) && (row_difference <= 1)
        && (column_difference >= -1) && (column_difference <= 1)
        && (entry.pixel != hit.record[47:32])
        && !time_before(entry.deadline, record_time(hit.record));
  endfunction

  function automatic void model_release_due();
    if (model_newest_valid) begin
      while (window.size() > 0 && time_before(window[0].deadline, model_newest)) begin
        expected.push_back(entry_event(window.pop_front()));
      end
    end
  endfunction

  function automatic void model_step(step_t step);
    model_entry_t entry;
    int           found;
    roc_time_t    hit_time;
    case (step.kind)
      STEP_ARM: begin
        window.delete();
        model_newest_valid = 1'b0;
      end
      STEP_DRAIN: begin
        model_release_due();
      end
      STEP_FLUSH: begin
        while (window.size() > 0) begin
          expected.push_back(entry_event(window.pop_front()));
        end
      end
      default: begin
        hit_time = record_time(step.item.record);
        model_release_due();
        if (!step.item.marker) begin
          found = -1;
          foreach (window[index]) begin
            if (found < 0 && model_match(window[index], step.item)) begin
              found = index;
            end
          end
          if (found >= 0) begin
            expected_merges++;
            window[found].sum = window[found].sum + int'(step.item.record[7:0]);
            if (window[found].sum > 2047) begin
              window[found].sum = 2047;
            end
            if (int'(step.item.record[7:0]) > window[found].largest) begin
              window[found].largest = int'(step.item.record[7:0]);
              window[found].pixel   = step.item.record[47:32];
            end
          end else begin
            if (window.size() == WINDOW_DEPTH) begin
              if (!time_before(window[0].deadline, hit_time)) begin
                expected_forced++;
              end
              expected.push_back(entry_event(window.pop_front()));
            end
            entry.link       = step.item.link;
            entry.pixel      = step.item.record[47:32];
            entry.first_time = hit_time;
            entry.deadline   = model_deadline(hit_time, int'(step.coinc_time), int'(step.harmonic));
            entry.gate_class = step.gate_class;
            entry.largest    = int'(step.item.record[7:0]);
            entry.sum        = int'(step.item.record[7:0]);
            window.push_back(entry);
          end
        end
        model_newest       = hit_time;
        model_newest_valid = 1'b1;
      end
    endcase
  endfunction

  // compare what left the window with the model
  function automatic string event_text(event_t word);
    return $sformatf("orbit %0d bucket %0d fine %0d link %0d pixel (%0d,%0d) class %0d tot %0d",
                     word.orbit, word.bucket, word.fine, word.link, word.pixel[15:8], word.pixel[7:0],
                     word.gate_class, word.tot);
  endfunction

  function automatic void compare_phase(string name);
    int mismatches;
    mismatches = 0;
    foreach (steps[index]) begin
      model_step(steps[index]);
    end
    model_release_due();
    check(seen.size() == expected.size(),
          $sformatf("%s: %0d events seen, %0d expected", name, seen.size(), expected.size()));
    foreach (expected[index]) begin
      if (index < seen.size() && seen[index] != expected[index]) begin
        if (mismatches < 4) begin
          $display("  %s event %0d: seen     %s", name, index, event_text(seen[index]));
          $display("  %s event %0d: expected %s", name, index, event_text(expected[index]));
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d events differ from the model", name, mismatches));
    check(merges_seen == expected_merges,
          $sformatf("%s: %0d merges counted, %0d expected", name, merges_seen, expected_merges));
    check(forced_seen == expected_forced,
          $sformatf("%s: %0d forced releases counted, %0d expected", name, forced_seen, expected_forced));
    check(protocol_errors == 0, $sformatf("%s: %0d output handshake errors", name, protocol_errors));
    $display("[%s] %0d items, %0d events, %0d merges, %0d forced", name,
             accept_cycle.size(), seen.size(), merges_seen, forced_seen);
    steps.delete();
    expected.delete();
    accept_cycle.delete();
    merges_seen     = 0;
    forced_seen     = 0;
    expected_merges = 0;
    expected_forced = 0;
    protocol_errors = 0;
  endfunction

  function automatic void clear_seen();
    seen.delete();
    seen_cycle.delete();
  endfunction

  // phase helpers
  task automatic wait_sent();
    while (send_queue.size() > 0 || in_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // let every due entry leave before the model takes them out
  task automatic drain(int cycles);
    wait_sent();
    settle(cycles);
    steps.push_back('{STEP_DRAIN, '0, '0, coinc_time, harmonic});
  endtask

  task automatic arm();
    @(posedge clk);
    run_arm <= 1'b1;
    @(posedge clk);
    run_arm <= 1'b0;
  endtask

  task automatic flush_window(int cycles);
    wait_sent();
    @(posedge clk);
    flush <= 1'b1;
    steps.push_back('{STEP_FLUSH, '0, '0, coinc_time, harmonic});
    settle(cycles);
    flush <= 1'b0;
    settle(4);
  endtask

  task automatic set_window(int coinc, int buckets);
    coinc_time <= 8'(coinc);
    harmonic   <= 11'(buckets);
    @(posedge clk);
  endtask

  // random sorted stream
  int stream_orbit = 500;
  int stream_bucket = 0;
  int stream_fine = 0;
  int stream_link = 0;

  function automatic roc_time_t stream_time();
    return make_time(stream_orbit, stream_bucket, stream_fine);
  endfunction

  function automatic void stream_advance(int fine_bins, int buckets);
    stream_fine = stream_fine + fine_bins;
    while (stream_fine >= 32) begin
      stream_fine   = stream_fine - 32;
      stream_bucket = stream_bucket + 1;
      if (stream_bucket >= buckets) begin
        stream_bucket = 0;
        stream_orbit  = (stream_orbit + 1) % 512;
      end
    end
  endfunction

  task automatic random_stream(int count, int buckets, int max_step, int links, int row_base,
                               int region, int marker_percent);
    int step;
    int link;
    int row;
    int column;
    int tot;
    for (int index = 0; index < count; index++) begin
      step = $urandom_range(max_step);
      stream_advance(step, buckets);
      if (step != 0) begin
        stream_link = 0;
      end
      if ($urandom_range(99) < marker_percent) begin
        send(make_marker(stream_time()), 3'($urandom_range(7)));
      end else begin
        link        = $urandom_range(links - 1);
        link        = link < stream_link ? stream_link : link;
        stream_link = link;
        row         = (row_base + $urandom_range(region - 1)) % 256;
        column      = (row_base + 3 + $urandom_range(region - 1)) % 256;
        tot         = $urandom_range(99) < 10 ? 255 : $urandom_range(255);
        send(make_hit(link, row, column, stream_time(), tot), 3'($urandom_range(7)));
      end
    end
  endtask

  // directed expectations
  function automatic bit event_is(event_t word, roc_time_t first_time, int link, int row, int column,
                                  int tot);
    return word.orbit == first_time[23:15]
        && word.bucket == first_time[14:5]
        && word.fine == first_time[4:0]
        && word.link == 3'(link)
        && word.pixel == {8'(row), 8'(column)}
        && word.tot == 11'(tot);
  endfunction

  initial begin
    #1000000;
    $display("FAIL watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int dense;
    bit consecutive;
    int before_last;
    roc_time_t base;

    $display("coinc_window unit test, depth %0d", WINDOW_DEPTH);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    settle(3);

    // [R14] the entry keeps its first time, output order 1000 then 1010
    set_window(64, 1024);
    clear_seen();
    send(make_hit(0, 10, 10, 24'd1000, 10), 3'd1);
    send(make_hit(1, 50, 50, 24'd1010, 77), 3'd2);
    send(make_hit(0, 10, 11, 24'd1020, 200), 3'd3);
    send(make_marker(24'd1200), 3'd0);
    wait_sent();
    settle(10);
    check(seen.size() == 2, "[R14] two events");
    if (seen.size() == 2) begin
      check(event_is(seen[0], 24'd1000, 0, 10, 11, 210) && seen[0].gate_class == 3'd1,
            $sformatf("[R14] first event %s", event_text(seen[0])));
      check(event_is(seen[1], 24'd1010, 1, 50, 50, 77), $sformatf("[R14] second event %s", event_text(seen[1])));
    end
    compare_phase("R14 first time kept");
    clear_seen();

    // [R7] neighbours across the orbit boundary at harmonic 992
    arm();
    set_window(16, 992);
    send(make_hit(2, 40, 40, make_time(7, 991, 30), 20), 3'd0);
    send(make_hit(2, 41, 40, make_time(8, 0, 2), 30), 3'd0);
    send(make_hit(2, 60, 60, make_time(9, 991, 20), 5), 3'd0);
    send(make_hit(2, 60, 61, make_time(10, 0, 10), 6), 3'd0);
    send(make_hit(3, 70, 70, make_time(11, 991, 31), 7), 3'd0);
    send(make_hit(3, 70, 71, make_time(12, 0, 15), 8), 3'd0);
    send(make_hit(3, 80, 80, make_time(13, 991, 31), 9), 3'd0);
    send(make_hit(3, 80, 81, make_time(14, 0, 16), 10), 3'd0);
    send(make_marker(make_time(15, 0, 0)), 3'd0);
    drain(10);
    arm();
    send(make_hit(4, 90, 90, make_time(511, 991, 30), 11), 3'd0);
    send(make_hit(4, 91, 91, make_time(0, 0, 3), 12), 3'd0);
    send(make_marker(make_time(1, 10, 0)), 3'd0);
    wait_sent();
    settle(20);
    check(seen.size() == 7, $sformatf("[R7] %0d events, 7 expected", seen.size()));
    if (seen.size() == 7) begin
      check(event_is(seen[0], make_time(7, 991, 30), 2, 41, 40, 50), "[R7] pair 4 bins apart merges");
      check(event_is(seen[1], make_time(9, 991, 20), 2, 60, 60, 5), "[R7] pair 22 bins apart stays apart");
      check(event_is(seen[3], make_time(11, 991, 31), 3, 70, 71, 15), "[R7] hit at the deadline merges");
      check(event_is(seen[4], make_time(13, 991, 31), 3, 80, 80, 9), "[R7] hit past the deadline stays apart");
      check(event_is(seen[6], make_time(511, 991, 30), 4, 91, 91, 23), "[R7] pair across the orbit wrap merges");
    end
    compare_phase("R7 orbit boundary");
    clear_seen();

    // [R1] dense bunch of non-neighbours inside the coincidence time
    arm();
    set_window(255, 1024);
    valid_percent = 100;
    ready_percent = 100;
    dense = 2 * WINDOW_DEPTH + 9;
    base  = make_time(20, 100, 0);
    for (int index = 0; index < dense; index++) begin
      send(make_hit(index % 6, 2 * (index % 100), 2 * (index / 100), base + 24'(index / 16), index % 256),
           3'(index % 8));
    end
    wait_sent();
    consecutive = 1'b1;
    for (int index = 1; index < accept_cycle.size(); index++) begin
      if (accept_cycle[index] != accept_cycle[index - 1] + 1) begin
        consecutive = 1'b0;
      end
    end
    check(consecutive, "[R1] one hit taken every cycle through the bunch");
    before_last = 0;
    foreach (seen_cycle[index]) begin
      if (seen_cycle[index] <= accept_cycle[accept_cycle.size() - 1]) begin
        before_last++;
      end
    end
    check(before_last >= dense - WINDOW_DEPTH - 2,
          $sformatf("[R1] output continues during the bunch (%0d events)", before_last));
    flush_window(3 * WINDOW_DEPTH);
    check(forced_seen == dense - WINDOW_DEPTH, $sformatf("[R1] %0d forced releases", forced_seen));
    check(seen.size() == dense, "[R1] every hit leaves");
    compare_phase("R1 dense bunch");
    clear_seen();

    // [R3] entries stay without newer time and leave on flush
    arm();
    set_window(200, 1024);
    for (int index = 0; index < 5; index++) begin
      send(make_hit(1, 20 * index, 5, make_time(30, 5, index), 3 + index), 3'd4);
    end
    wait_sent();
    settle(50);
    check(seen.size() == 0, "[R3] entries held while no newer time arrives");
    flush_window(20);
    check(seen.size() == 5, "[R3] flush releases every entry");
    send(make_hit(1, 81, 5, make_time(30, 5, 9), 40), 3'd4);
    flush_window(10);
    check(seen.size() == 6 && seen[5].tot == 11'd40, "[R3] a flushed entry takes no later neighbour");
    compare_phase("R3 flush");
    clear_seen();

    // [R3] run arm empties the window without output and forgets the newest time
    for (int index = 0; index < 4; index++) begin
      send(make_hit(1, 20 * index, 9, make_time(40, 5, index), 3), 3'd4);
    end
    wait_sent();
    settle(5);
    arm();
    send(make_marker(make_time(340, 0, 0)), 3'd0);
    wait_sent();
    settle(10);
    check(seen.size() == 0, "[R3] arm drops the entries");
    arm();
    send(make_hit(1, 5, 5, make_time(30, 0, 0), 3), 3'd4);
    wait_sent();
    settle(10);
    check(seen.size() == 0, "[R3] a hit after arm waits for a newer time");
    send(make_marker(make_time(30, 100, 0)), 3'd0);
    wait_sent();
    settle(10);
    check(seen.size() == 1, "[R3] newer time releases it");
    compare_phase("R3 run arm");
    clear_seen();

    // each hit sees the window the previous hit left
    arm();
    set_window(30, 1024);
    send(make_hit(0, 10, 10, make_time(50, 0, 0), 5), 3'd0);
    send(make_hit(0, 10, 11, make_time(50, 0, 1), 50), 3'd0);
    send(make_hit(0, 10, 12, make_time(50, 0, 2), 1), 3'd0);
    send(make_hit(0, 30, 30, make_time(50, 0, 3), 50), 3'd0);
    send(make_hit(0, 30, 31, make_time(50, 0, 4), 50), 3'd0);
    send(make_hit(0, 30, 30, make_time(50, 0, 5), 9), 3'd0);
    send(make_hit(0, 255, 7, make_time(50, 0, 6), 9), 3'd0);
    send(make_hit(0, 0, 7, make_time(50, 0, 7), 9), 3'd0);
    for (int index = 0; index < 9; index++) begin
      send(make_hit(5, 99 + (index + 4) % 9 / 3, 99 + (index + 4) % 3, make_time(50, 0, 8), 255), 3'd0);
    end
    send(make_marker(make_time(51, 0, 0)), 3'd0);
    wait_sent();
    settle(20);
    check(seen.size() == 6, $sformatf("back to back: %0d events, 6 expected", seen.size()));
    if (seen.size() == 6) begin
      check(event_is(seen[0], make_time(50, 0, 0), 0, 10, 11, 56), "back to back: chain follows the shown pixel");
      check(event_is(seen[1], make_time(50, 0, 3), 0, 30, 30, 100), "back to back: a tie keeps the pixel");
      check(event_is(seen[2], make_time(50, 0, 5), 0, 30, 30, 9), "back to back: equal pixels stay apart");
      check(event_is(seen[3], make_time(50, 0, 6), 0, 255, 7, 9), "back to back: no wrap from row 255 to 0");
      check(event_is(seen[5], make_time(50, 0, 8), 5, 100, 100, 2047), "back to back: the sum saturates");
    end
    compare_phase("back to back");
    clear_seen();

    // markers neither merge nor count
    arm();
    set_window(50, 1024);
    send(make_hit(0, 0, 1, make_time(105, 0, 0), 30), 3'd0);
    send(make_marker(make_time(105, 0, 3), 16'h0000, 8'd200), 3'd0);
    send(make_hit(0, 1, 1, make_time(105, 0, 4), 4), 3'd0);
    flush_window(10);
    check(seen.size() == 1 && seen[0].tot == 11'd34 && merges_seen == 1, "markers: a marker beside an entry is not merged");
    compare_phase("markers");
    clear_seen();

    // half the time range is neither before nor after
    arm();
    set_window(16, 1024);
    base = make_time(100, 0, 0);
    send(make_hit(0, 5, 5, base, 40), 3'd0);
    send(make_marker(base + 24'd16 + 24'h800000), 3'd0);
    wait_sent();
    settle(20);
    check(seen.size() == 0, "half range: a time half the range past the deadline releases nothing");
    send(make_hit(0, 5, 6, base + 24'd16 + 24'h800000, 2), 3'd0);
    flush_window(10);
    check(seen.size() == 1 && seen[0].tot == 11'd42, "half range: a hit half the range past the deadline merges");
    compare_phase("half range");
    clear_seen();

    // a release reaches the output register while the output stalls
    arm();
    set_window(4, 1024);
    ready_percent = 0;
    send(make_hit(0, 5, 5, make_time(110, 0, 0), 1), 3'd0);
    send(make_marker(make_time(110, 1, 0)), 3'd0);
    wait_sent();
    settle(3);
    check(out_valid && !out_ready, "stalled output: the event waits in the output register");
    send(make_hit(0, 9, 9, make_time(110, 2, 0), 1), 3'd0);
    send(make_marker(make_time(110, 3, 0)), 3'd0);
    send(make_hit(0, 20, 20, make_time(110, 4, 0), 1), 3'd0);
    send(make_marker(make_time(110, 5, 0)), 3'd0);
    settle(20);
    check(send_queue.size() == 0, "stalled output: input goes on while the window has room");
    ready_percent = 100;
    wait_sent();
    settle(10);
    check(seen.size() == 3, "stalled output: every event leaves once the output is ready");
    compare_phase("stalled output");
    clear_seen();

    // [R3] run arm drops an entry that fell due in the cycle before, and holds the next hit off
    arm();
    set_window(4, 1024);
    send(make_hit(0, 5, 5, make_time(120, 0, 0), 1), 3'd0);
    wait_sent();
    settle(3);
    send(make_marker(make_time(120, 9, 0)), 3'd0);
    send(make_hit(1, 7, 7, make_time(121, 0, 0), 6), 3'd0);
    send(make_marker(make_time(121, 9, 0)), 3'd0);
    arm_after_accept <= 1'b1;
    wait_sent();
    settle(10);
    check(seen.size() == 1 && seen[0].tot == 11'd6, "[R3] arm drops a due entry and keeps the hit that waited");
    compare_phase("R3 arm in traffic");
    clear_seen();

    // random traffic against the model
    arm();
    for (int round = 0; round < 12; round++) begin
      int buckets;
      int coinc;
      buckets       = (round % 3 == 0) ? 1024 : (round % 3 == 1) ? 992 : 1 + $urandom_range(5);
      coinc         = (round % 4 == 3) ? 0 : (round % 4 == 0) ? 8 + $urandom_range(8) : $urandom_range(255);
      valid_percent = (round % 2 == 0) ? 100 : 30 + $urandom_range(70);
      ready_percent = (round % 5 == 0) ? 100 : 20 + $urandom_range(80);
      stream_bucket = stream_bucket % buckets;
      set_window(coinc, buckets);
      if (round % 4 == 2) begin
        random_stream(400, buckets, 1, 6, $urandom_range(200), 40, 3);
      end else if (round % 4 == 0) begin
        random_stream(400, buckets, 1, 6, $urandom_range(200), 40, 20);
      end else begin
        random_stream(400, buckets, (round % 3 == 2) ? 3 : 12, 1 + $urandom_range(5),
                      (round % 2 == 0) ? 252 : $urandom_range(200), 2 + $urandom_range(4), 10);
      end
      if (round % 4 == 1) begin
        wait_sent();
        ready_percent = 0;
        settle(60);
        ready_percent = 60;
        random_stream(200, buckets, 4, 3, 7, 3, 5);
      end
      ready_percent = 100;
      drain(3 * WINDOW_DEPTH);
      if (round % 3 == 1) begin
        arm();
      end else begin
        flush_window(2 * WINDOW_DEPTH + 8);
      end
      compare_phase($sformatf("random %0d: harmonic %0d, coincidence %0d", round, buckets, coinc));
      clear_seen();
    end

    // full rate with the output always ready
    valid_percent = 100;
    ready_percent = 100;
    set_window(40, 1024);
    random_stream(300, 1024, 6, 6, 100, 3, 5);
    wait_sent();
    consecutive = 1'b1;
    for (int index = 1; index < accept_cycle.size(); index++) begin
      if (accept_cycle[index] != accept_cycle[index - 1] + 1) begin
        consecutive = 1'b0;
      end
    end
    check(consecutive, "full rate: one item taken every cycle");
    settle(3 * WINDOW_DEPTH);
    flush_window(2 * WINDOW_DEPTH + 8);
    compare_phase("full rate");

    if (failed > 0) begin
      $error("coinc_window unit test failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
