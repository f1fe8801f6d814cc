// Merge tree unit testbench

`timescale 1ns/1ps

module merge_tree_tb;
  import roc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic        enable     [NUM_LINKS];
  logic        locked     [NUM_LINKS];
  logic        rec_valid  [NUM_LINKS];
  logic        rec_marker [NUM_LINKS];
  logic [47:0] rec_data   [NUM_LINKS];
  logic        run_arm    = 1'b0;
  logic        merge_hold = 1'b0;
  logic        out_ready  = 1'b1;

  // link buffers and tree
  logic                   head_present    [NUM_LINKS];
  logic                   head_valid      [NUM_LINKS];
  item_t                  head_item       [NUM_LINKS];
  logic                   head_pop        [NUM_LINKS];
  logic                   link_backlogged [NUM_LINKS];
  logic                   link_busy       [NUM_LINKS];
  logic [LINK_COUNTS-1:0] link_counts     [NUM_LINKS];

  logic                   high_valid;
  roc_time_t              high_time;
  logic [2:0]             high_link;
  logic                   out_valid;
  item_t                  out_item;
  logic                   none_present;
  logic [CHIP_COUNTS-1:0] counts;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    link_buffer #(
      .LINK (3'(link))
    ) u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .enable         (enable[link]),
      .run_arm        (run_arm),
      .busy_threshold (11'd768),
      .rec_valid      (rec_valid[link]),
      .rec_marker     (rec_marker[link]),
      .rec_data       (rec_data[link]),
      .locked         (locked[link]),
      .lock_event     (1'b0),
      .high_valid     (high_valid),
      .high_time      (high_time),
      .high_link      (high_link),
      .head_present   (head_present[link]),
      .head_valid     (head_valid[link]),
      .head_item      (head_item[link]),
      .head_pop       (head_pop[link]),
      .backlogged     (link_backlogged[link]),
      .busy           (link_busy[link]),
      .counts         (link_counts[link])
    );
  end

  merge_tree dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .run_arm         (run_arm),
    .merge_hold      (merge_hold),
    .link_present    (head_present),
    .link_valid      (head_valid),
    .link_item       (head_item),
    .link_pop        (head_pop),
    .link_backlogged (link_backlogged),
    .out_valid       (out_valid),
    .out_item        (out_item),
    .out_ready       (out_ready),
    .high_valid      (high_valid),
    .high_time       (high_time),
    .high_link       (high_link),
    .none_present    (none_present),
    .downstream_empty(1'b1),
    .counts          (counts)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // records accepted by each buffer, and records taken into the tree
  logic [47:0] stored_records [NUM_LINKS][$];
  logic [47:0] tree_records   [NUM_LINKS][$];
  int          late_drops     [NUM_LINKS];
  int          overflow_drops [NUM_LINKS];
  int          discarded      [NUM_LINKS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_monitor
    always @(posedge clk) begin
      if (rst_n) begin
        if (head_pop[link]) begin
          check(stored_records[link].size() != 0 && head_item[link].record == stored_records[link][0],
                $sformatf("link %0d popped a record out of order", link));
          if (stored_records[link].size() != 0) begin
            void'(stored_records[link].pop_front());
          end
          tree_records[link].push_back(head_item[link].record);
        end
        if (g_link[link].u_buffer.bypass || g_link[link].u_buffer.store) begin
          stored_records[link].push_back(rec_data[link]);
        end
        if (g_link[link].u_buffer.confirm_late || !enable[link]) begin
          discarded[link] += stored_records[link].size();
          stored_records[link].delete();
        end
        if (link_counts[link][LINK_COUNT_LATE_DROP]) begin
          late_drops[link]++;
        end
        if (link_counts[link][LINK_COUNT_OVERFLOW_DROP]) begin
          overflow_drops[link]++;
        end
      end
    end
  end

  // output order, markers and records
  logic      order_valid = 1'b0;
  roc_time_t order_time  = '0;
  logic [2:0] order_link = '0;
  logic      marker_seen = 1'b0;
  roc_time_t marker_time = '0;
  logic [2:0] marker_link = '0;
  int        records_out = 0;
  int        markers_out = 0;
  int        record_pulses = 0;
  int        backlog_cycles = 0;
  int        backlog_records = 0;
  int        link_records_out [NUM_LINKS];

  always @(posedge clk) begin
    roc_time_t item_time;
    int        link;
    item_time = record_time(out_item.record);
    link      = int'(out_item.link);
    if (!rst_n || run_arm || none_present) begin
      order_valid = 1'b0;
      marker_seen = 1'b0;
    end
    if (rst_n && out_valid && out_ready) begin
      if (order_valid) begin
        check(!key_before(item_time, out_item.link, order_time, order_link),
              $sformatf("output steps back: %h link %0d after %h link %0d", item_time, link, order_time, order_link));
      end
      order_valid = 1'b1;
      order_time  = item_time;
      order_link  = out_item.link;
      if (out_item.marker) begin
        if (marker_seen) begin
          check(key_before(marker_time, marker_link, item_time, out_item.link), "marker not advanced");
        end
        marker_seen = 1'b1;
        marker_time = item_time;
        marker_link = out_item.link;
        markers_out++;
      end else begin
        // a record after the last marker retires it
        if (marker_seen && key_before(marker_time, marker_link, item_time, out_item.link)) begin
          marker_seen = 1'b0;
        end
        check(link < NUM_LINKS, "record from an unknown link");
        if (link < NUM_LINKS) begin
          check(tree_records[link].size() != 0 && tree_records[link][0] == out_item.record,
                $sformatf("record %h of link %0d lost, duplicated or reordered", out_item.record, link));
          if (tree_records[link].size() != 0) begin
            void'(tree_records[link].pop_front());
          end
          link_records_out[link]++;
        end
        records_out++;
        if (high_valid) begin
          check(!key_before(high_time, high_link, item_time, out_item.link), "record after the high mark");
        end
      end
    end
    if (rst_n) begin
      if (counts[COUNT_MERGE_RECORD]) begin
        record_pulses++;
      end
      if (counts[COUNT_BACKLOG_CYCLE]) begin
        backlog_cycles++;
      end
      if (counts[COUNT_BACKLOG_RECORD]) begin
        backlog_records++;
      end
      if (none_present) begin
        for (int index = 0; index < NUM_LINKS; index++) begin
          check(!head_present[index], "none present while a link is present");
        end
      end
    end
  end

  // reference high mark
  // The level 1 keys and the root's last marker are the candidates, the
  // marker from the cycle in which it first shows at the output. A candidate
  // that is not the latest is dropped unless it is renewed in that cycle.
  // Equal keys go to the level 1 key, as only a marker can equal one.
  logic       model_high_valid   = 1'b0;
  roc_time_t  model_high_time    = '0;
  logic [2:0] model_high_link    = '0;
  logic       model_key_valid [3];
  roc_time_t  model_key_time  [3];
  logic [2:0] model_key_link  [3];
  logic       model_marker_valid = 1'b0;
  roc_time_t  model_marker_time  = '0;
  logic [2:0] model_marker_link  = '0;
  logic       output_held = 1'b0;
  logic       cleared     = 1'b0;
  logic       high_before = 1'b0;
  int         key_drops   = 0;
  int         marker_drops = 0;
  int         marker_alone_cycles = 0;

  always @(posedge clk) begin
    logic       clear_now;
    logic       taken;
    int         taken_index;
    int         latest_index;
    roc_time_t  latest_time;
    logic [2:0] latest_link;
    if (!rst_n) begin
      model_high_valid   = 1'b0;
      model_marker_valid = 1'b0;
      output_held        = 1'b0;
      cleared            = 1'b0;
      high_before        = 1'b0;
      for (int node = 0; node < 3; node++) begin
        model_key_valid[node] = 1'b0;
      end
    end else begin
      // compare
      check(high_valid == model_high_valid
            && (!high_valid || (high_time == model_high_time && high_link == model_high_link)),
            $sformatf("high mark %b %h link %0d, reference %b %h link %0d", high_valid, high_time, high_link,
                      model_high_valid, model_high_time, model_high_link));
      check(high_valid || !high_before || cleared, "high mark lost without a clear");
      high_before = high_valid;

      // take the marker that the root has just emitted
      if (out_valid && out_item.marker && !output_held && !cleared) begin
        model_marker_valid = 1'b1;
        model_marker_time  = record_time(out_item.record);
        model_marker_link  = out_item.link;
      end

      // find the latest candidate
      latest_index = -1;
      latest_time  = '0;
      latest_link  = '0;
      for (int node = 0; node < 3; node++) begin
        if (model_key_valid[node] && (latest_index < 0 || key_before(latest_time, latest_link,
                                                                      model_key_time[node], model_key_link[node]))) begin
          latest_time  = model_key_time[node];
          latest_link  = model_key_link[node];
          latest_index = node;
        end
      end
      if (model_marker_valid && (latest_index < 0 || key_before(latest_time, latest_link,
                                                                 model_marker_time, model_marker_link))) begin
        latest_time  = model_marker_time;
        latest_link  = model_marker_link;
        latest_index = 3;
      end
      if (latest_index == 3 && !model_key_valid[0] && !model_key_valid[1] && !model_key_valid[2]) begin
        marker_alone_cycles++;
      end

      // take, drop or clear the level 1 keys
      clear_now = run_arm || none_present;
      for (int node = 0; node < 3; node++) begin
        taken       = head_pop[2 * node] || head_pop[2 * node + 1];
        taken_index = head_pop[2 * node] ? 2 * node : 2 * node + 1;
        if (clear_now) begin
          model_key_valid[node] = 1'b0;
        end else if (taken) begin
          model_key_valid[node] = 1'b1;
          model_key_time[node]  = record_time(head_item[taken_index].record);
          model_key_link[node]  = head_item[taken_index].link;
        end else if (model_key_valid[node] && latest_index != node) begin
          model_key_valid[node] = 1'b0;
          key_drops++;
        end
      end

      // drop or clear the root's marker
      if (clear_now) begin
        model_marker_valid = 1'b0;
      end else if (model_marker_valid && latest_index != 3) begin
        model_marker_valid = 1'b0;
        marker_drops++;
      end

      // register the high mark
      if (clear_now) begin
        model_high_valid = 1'b0;
      end else begin
        model_high_valid = latest_index >= 0;
        model_high_time  = latest_time;
        model_high_link  = latest_link;
      end
      output_held = out_valid && !out_ready;
      cleared     = clear_now;
    end
  end

  // join mark of a watched link: the high mark at the confirmation, three
  // cycles after the claim
  int         watch_link     = 0;
  int         claim_age      = 0;
  int         claims         = 0;
  logic       watched_before = 1'b0;
  logic       mark_valid     = 1'b0;
  roc_time_t  mark_time      = '0;
  logic [2:0] mark_link      = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (head_present[watch_link] && !watched_before) begin
        claim_age = 1;
        claims++;
      end else if (claim_age != 0) begin
        claim_age++;
      end
      if (claim_age == 4) begin
        mark_valid = high_valid;
        mark_time  = high_time;
        mark_link  = high_link;
        claim_age  = 0;
      end
      watched_before = head_present[watch_link];
    end
  end

  // per-link senders
  logic [48:0] send_queue [NUM_LINKS][$];
  int          send_gap   [NUM_LINKS];
  int          send_wait  [NUM_LINKS];

  always @(negedge clk) begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      rec_valid[link] = 1'b0;
      if (send_wait[link] != 0) begin
        send_wait[link]--;
      end else if (send_queue[link].size() != 0 && enable[link] && locked[link]) begin
        {rec_marker[link], rec_data[link]} = send_queue[link].pop_front();
        rec_valid[link] = 1'b1;
        send_wait[link] = send_gap[link];
      end
    end
  end

  function automatic logic [48:0] hit(roc_time_t hit_time, int link, int serial);
    return {1'b0, 8'(link), 8'(serial), hit_time, 8'(serial >> 8)};
  endfunction

  function automatic logic [48:0] marker(roc_time_t marker_time_value);
    return {1'b1, 16'h0000, marker_time_value, 8'h00};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic senders_empty();
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (send_queue[link].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int held_records();
    int total;
    total = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      total += stored_records[link].size() + tree_records[link].size();
    end
    return total;
  endfunction

  task automatic wait_sent(input int limit);
    for (int cycle = 0; cycle < limit && !senders_empty(); cycle++) begin
      @(negedge clk);
    end
    idle(2);
  endtask

  task automatic wait_drained(input int limit, input string what);
    int cycle;
    for (cycle = 0; cycle < limit && held_records() != 0; cycle++) begin
      @(negedge clk);
    end
    check(held_records() == 0, $sformatf("%s: %0d records still held", what, held_records()));
  endtask

  // take every link down, clear the tree and start again
  task automatic restart();
    merge_hold = 1'b0;
    out_ready  = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].delete();
      enable[link]   = 1'b0;
      locked[link]   = 1'b1;
      send_gap[link] = 0;
    end
    idle(2);
    for (int cycle = 0; cycle < 200 && !none_present; cycle++) begin
      @(negedge clk);
    end
    check(none_present, "tree empties after every link is disabled");
    for (int link = 0; link < NUM_LINKS; link++) begin
      check(tree_records[link].size() == 0, "records left in the tree after restart");
      enable[link] = 1'b1;
    end
    run_arm = 1'b1;
    idle(1);
    run_arm = 1'b0;
    idle(1);
  endtask

  // join every link with a marker and wait for presence
  task automatic join_all(input roc_time_t start);
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (enable[link]) begin
        send_queue[link].push_back(marker(start));
      end
    end
    idle(8);
    for (int link = 0; link < NUM_LINKS; link++) begin
      check(head_present[link] == enable[link], $sformatf("link %0d joined", link));
    end
  endtask

  // six backlogged buffers give one record per cycle
  task automatic test_merge_rate();
    roc_time_t now;
    int        serial;
    int        link;
    int        cycles_before;
    int        records_before;
    $display("merge rate with six backlogged buffers");
    restart();
    merge_hold = 1'b1;
    join_all(24'd1000);
    now = 24'd1000;
    serial = 0;
    for (int index = 0; index < 6 * 700; index++) begin
      now  = now + 24'($urandom_range(0, 3));
      link = $urandom_range(0, NUM_LINKS - 1);
      send_queue[link].push_back(hit(now, link, serial));
      serial++;
    end
    wait_sent(2000);
    for (int index = 0; index < NUM_LINKS; index++) begin
      check(link_backlogged[index], $sformatf("link %0d backlogged before the release", index));
      send_gap[index] = 12;
    end
    // keep records arriving at the link rate while the backlog drains
    cycles_before  = backlog_cycles;
    records_before = backlog_records;
    merge_hold = 1'b0;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      if (cycle % 13 == 0) begin
        for (int index = 0; index < NUM_LINKS; index++) begin
          now = now + 24'($urandom_range(0, 3));
          send_queue[index].push_back(hit(now, index, serial));
          serial++;
        end
      end
      @(negedge clk);
    end
    for (int index = 0; index < NUM_LINKS; index++) begin
      send_queue[index].push_back(marker(now + 24'd100));
    end
    wait_sent(200);
    wait_drained(2000, "merge rate");
    check(backlog_cycles - cycles_before > 3000, "backlog measured over many cycles");
    check(backlog_records - records_before == backlog_cycles - cycles_before, "one record in every backlog cycle");
    $display("backlog cycles %0d, backlog records %0d", backlog_cycles - cycles_before, backlog_records - records_before);
    $display("merge rate %0d", (100 * (backlog_records - records_before)) / (backlog_cycles - cycles_before));
  endtask

  // R16: one link holds the backlog
  task automatic test_one_backlog(input logic with_writes);
    localparam int WINDOW = 450;
    int zero_before;
    int delivered;
    $display("R16 one link holds the backlog, arrivals %b", with_writes);
    restart();
    merge_hold = 1'b1;
    join_all(24'd100);
    for (int index = 0; index < 500; index++) begin
      send_queue[0].push_back(hit(24'd1000 + 24'(index), 0, index));
    end
    for (int link = 1; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd5000));
    end
    wait_sent(1000);
    send_gap[0] = 12;
    if (with_writes) begin
      for (int index = 0; index < 60; index++) begin
        send_queue[0].push_back(hit(24'd1500 + 24'(index), 0, 500 + index));
      end
    end
    zero_before = link_records_out[0];
    merge_hold  = 1'b0;
    for (int cycle = 0; cycle < 100 && link_records_out[0] == zero_before; cycle++) begin
      @(negedge clk);
    end
    zero_before = link_records_out[0];
    idle(WINDOW);
    delivered = link_records_out[0] - zero_before;
    $display("link 0 delivered %0d records in %0d cycles", delivered, WINDOW);
    if (with_writes) begin
      check(13 * delivered >= 12 * WINDOW - 26, "one link delivers at least twelve records in thirteen cycles while writing");
    end else begin
      check(delivered == WINDOW, "one link delivers a record every cycle");
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_gap[link] = 0;
      send_queue[link].push_back(marker(24'd6000));
    end
    wait_sent(1000);
    wait_drained(500, "one backlog");
  endtask

  // cycles in which link 0 shows its bound
  int bound_cycles = 0;

  always @(posedge clk) begin
    if (head_present[0] && head_valid[0] && head_item[0].marker) begin
      bound_cycles++;
    end
  end

  // R2: one link sends only hits for more than 256 orbits
  task automatic test_hits_only();
    roc_time_t now;
    int        steps;
    int        zero_before;
    $display("R2 hits only on link 0 for 300 orbits");
    restart();
    join_all(24'd0);
    now = 24'd0;
    zero_before = link_records_out[0];
    steps = 300 * 8;
    bound_cycles = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_gap[link] = 3;
    end
    for (int step = 0; step < steps; step++) begin
      now = now + 24'd4096 + 24'($urandom_range(0, 7));
      send_queue[0].push_back(hit(now, 0, step));
      for (int link = 1; link < NUM_LINKS; link++) begin
        send_queue[link].push_back(marker(now + 24'($urandom_range(0, 4095))));
        if ($urandom_range(0, 7) == 0) begin
          send_queue[link].push_back(hit(now + 24'd4095, link, step));
        end
      end
      if (step % 64 == 0) begin
        wait_sent(2000);
      end
    end
    wait_sent(2000);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(now + 24'd8192));
    end
    wait_sent(100);
    wait_drained(2000, "hits only");
    check(link_records_out[0] - zero_before == steps, "every hit of link 0 delivered");
    check(bound_cycles > 100, "link 0 showed its bound while empty");
    $display("cycles with link 0 showing its bound: %0d", bound_cycles);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_gap[link] = 0;
    end
    $display("link 0 hits delivered %0d over %0d orbits", link_records_out[0] - zero_before, steps / 8);
  endtask

  // R4 and S4: a link unlocks with records stored
  task automatic test_unlock();
    int three_before;
    int others_before;
    $display("R4/S4 link 3 unlocks with records stored");
    restart();
    merge_hold = 1'b1;
    join_all(24'd100);
    three_before = link_records_out[3];
    for (int index = 0; index < 100; index++) begin
      send_queue[3].push_back(hit(24'd200 + 24'(4 * index), 3, index));
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != 3) begin
        for (int index = 0; index < 30; index++) begin
          send_queue[link].push_back(hit(24'd202 + 24'(7 * index) + 24'(link), link, index));
        end
      end
    end
    wait_sent(200);
    locked[3]  = 1'b0;
    merge_hold = 1'b0;
    idle(100);
    check(head_present[3], "link 3 stays present while its records wait for the others");
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != 3) begin
        send_queue[link].push_back(marker(24'd1000));
      end
    end
    for (int cycle = 0; cycle < 400 && head_present[3]; cycle++) begin
      @(negedge clk);
    end
    check(!head_present[3], "link 3 absent after draining");
    idle(10);
    check(link_records_out[3] - three_before == 100, "every stored record of link 3 merged");
    // later records of the others flow although link 3 sends nothing
    others_before = records_out;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != 3) begin
        for (int index = 0; index < 20; index++) begin
          send_queue[link].push_back(hit(24'd2000 + 24'(9 * index) + 24'(link), link, 100 + index));
        end
        send_queue[link].push_back(marker(24'd3000));
      end
    end
    wait_sent(200);
    wait_drained(300, "unlock");
    check(records_out - others_before == 100, "absent link does not block");
    locked[3] = 1'b1;
  endtask

  // R5 and S3: a returning link with a record between the high mark and
  // records held in a level 1 output register
  task automatic test_return();
    int late_before;
    int one_before;
    $display("R5/S3 link 1 returns between the last output and level 1 contents");
    restart();
    enable[1] = 1'b0;
    join_all(24'd100);
    check(!head_present[1], "link 1 absent");
    out_ready = 1'b0;
    send_queue[0].push_back(hit(24'd150, 0, 1));
    send_queue[0].push_back(hit(24'd200, 0, 2));
    send_queue[2].push_back(hit(24'd300, 2, 1));
    for (int link = 3; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd400));
    end
    send_queue[0].push_back(marker(24'd400));
    send_queue[2].push_back(marker(24'd400));
    idle(20);
    check(high_valid && high_time == 24'd300, $sformatf("high mark %h covers the level 1 register", high_time));
    enable[1]   = 1'b1;
    late_before = late_drops[1];
    one_before  = link_records_out[1];
    send_queue[1].push_back(hit(24'd250, 1, 1));
    idle(8);
    check(late_drops[1] == late_before + 1, "record between the last output and the high mark dropped as late");
    check(head_present[1] && head_valid[1] && head_item[1].marker && record_time(head_item[1].record) == 24'd300,
          "link 1 present behind the high mark as its join mark");
    send_queue[1].push_back(hit(24'd350, 1, 2));
    idle(8);
    check(head_present[1], "link 1 joins after the high mark");
    check(late_drops[1] == late_before + 1, "record after the join mark not late");
    out_ready = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd1000));
    end
    wait_sent(100);
    wait_drained(200, "return");
    check(link_records_out[1] == one_before + 1, "link 1 record after the join mark merged");
  endtask

  // S3 tie: the odd link of a level 1 node returns at the time of the even
  // link's last take, so only the link number decides the join
  task automatic test_tie_join(input int node);
    int        even;
    int        odd;
    int        late_before;
    int        odd_before;
    roc_time_t tie;
    even = 2 * node;
    odd  = even + 1;
    tie  = 24'd200;
    $display("S3 link %0d returns at the time of link %0d's last take", odd, even);
    restart();
    enable[odd] = 1'b0;
    join_all(24'd100);

    // take one record of the even link at level 1
    send_queue[even].push_back(hit(tie, even, 1));
    idle(8);
    check(high_valid && high_time == tie && high_link == 3'(even),
          $sformatf("high mark %h link %0d, expected %h link %0d", high_time, high_link, tie, even));

    // an earlier time is late whatever the link
    enable[odd] = 1'b1;
    late_before = late_drops[odd];
    odd_before  = link_records_out[odd];
    send_queue[odd].push_back(hit(tie - 24'd1, odd, 1));
    idle(8);
    check(late_drops[odd] == late_before + 1, $sformatf("link %0d record before the high mark dropped as late", odd));
    check(head_present[odd] && head_valid[odd] && head_item[odd].marker && record_time(head_item[odd].record) == tie,
          $sformatf("link %0d present behind the join mark", odd));

    // the same time with the higher link is after the high mark
    send_queue[odd].push_back(hit(tie, odd, 2));
    idle(8);
    check(late_drops[odd] == late_before + 1,
          $sformatf("link %0d record at the high mark's time dropped as late", odd));
    check(head_present[odd], $sformatf("link %0d joins at the high mark's time", odd));

    // drain, the even link's record first
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd1000));
    end
    wait_sent(100);
    wait_drained(200, "tie join");
    check(link_records_out[odd] == odd_before + 1, $sformatf("link %0d record at the high mark's time merged", odd));
  endtask

  // S3 race: the return lands at every offset around a level 1 take
  int race_joins = 0;
  int race_lates = 0;

  task automatic test_join_race(input int offset, input int racer, input logic racer_marker);
    int late_before;
    restart();
    enable[1] = 1'b0;
    join_all(24'd100);
    late_before = late_drops[1];
    enable[1] = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != 1 && link != racer) begin
        send_queue[link].push_back(marker(24'd320));
      end
    end
    idle(4);
    if (offset < 0) begin
      send_queue[1].push_back(hit(24'd250, 1, offset));
      idle(-offset);
      send_queue[racer].push_back(racer_marker ? marker(24'd300) : hit(24'd300, racer, offset));
    end else begin
      send_queue[racer].push_back(racer_marker ? marker(24'd300) : hit(24'd300, racer, offset));
      idle(offset);
      send_queue[1].push_back(hit(24'd250, 1, offset));
    end
    idle(12);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd1000));
    end
    wait_sent(100);
    wait_drained(200, "join race");
    if (late_drops[1] != late_before) begin
      race_lates++;
    end else begin
      race_joins++;
    end
  endtask

  // equal times leave in link order
  task automatic test_ties();
    int first_out;
    $display("equal times on every link");
    restart();
    merge_hold = 1'b1;
    join_all(24'd10);
    first_out = records_out;
    for (int step = 0; step < 8; step++) begin
      for (int link = NUM_LINKS - 1; link >= 0; link--) begin
        send_queue[link].push_back(hit(24'd100 + 24'(step), link, step));
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd200));
    end
    wait_sent(50);
    merge_hold = 1'b0;
    wait_drained(100, "ties");
    check(records_out - first_out == 8 * NUM_LINKS, "every tied record merged");
  endtask

  // S2: the high mark is forgotten once no link is present and the tree is empty
  task automatic test_stale_high();
    int late_before;
    $display("S2 stale high mark after every link left");
    restart();
    join_all(24'd5000);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(hit(24'd5100 + 24'(link), link, 1));
      send_queue[link].push_back(marker(24'd6000));
    end
    wait_sent(50);
    wait_drained(100, "before the links leave");
    check(high_valid, "high mark valid while links are present");
    for (int link = 0; link < NUM_LINKS; link++) begin
      locked[link] = 1'b0;
    end
    idle(4);
    check(none_present && !high_valid, "high mark cleared when no link is present and the tree is empty");
    late_before = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      late_before += late_drops[link];
      locked[link] = 1'b1;
      send_queue[link].push_back(marker(24'd1000));
    end
    idle(8);
    for (int link = 0; link < NUM_LINKS; link++) begin
      check(head_present[link], "link rejoins with a time before the old high mark");
      late_before -= late_drops[link];
    end
    check(late_before == 0, "no late drops after the high mark was cleared");
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd2000));
    end
    wait_sent(50);
  endtask

  // frame of a link in core cycles, and time units in a core cycle
  localparam int FRAME     = 13;
  localparam int TIME_STEP = 4;

  // stale level 1 key: node n2's links leave after a last take, and the
  // others run on for more than half the time range before a link returns.
  // With markers only, the root's markers alone must make n2 drop its key.
  task automatic test_stale_level_one(input logic with_hits);
    roc_time_t last_take;
    roc_time_t now;
    roc_time_t back;
    int        drops_before;
    int        alone_before;
    int        late_before;
    int        five_before;
    $display("stale level 1 key: links 4 and 5 leave, the others run half the time range on, %s",
             with_hits ? "hits and markers" : "markers only");
    restart();
    last_take = 24'hF00100;
    join_all(last_take - 24'd16);
    drops_before = key_drops;
    alone_before = marker_alone_cycles;

    // take last at node n2
    send_queue[0].push_back(hit(last_take - 24'd3, 0, 1));
    send_queue[2].push_back(hit(last_take - 24'd2, 2, 1));
    send_queue[4].push_back(hit(last_take - 24'd1, 4, 1));
    send_queue[5].push_back(hit(last_take, 5, 1));
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(last_take + 24'd1));
    end
    wait_sent(50);
    wait_drained(100, "last take of node n2");

    // links 4 and 5 leave
    locked[4] = 1'b0;
    locked[5] = 1'b0;
    idle(10);
    check(!head_present[4] && !head_present[5], "links 4 and 5 absent after unlock");

    // step the others on in jumps below half the range
    now = last_take + 24'd1;
    for (int step = 0; step < 5; step++) begin
      now = now + 24'h200000 + 24'd1234;
      for (int link = 0; link < 4; link++) begin
        if (with_hits) begin
          send_queue[link].push_back(hit(now + 24'(link), link, 10 + step));
        end
        send_queue[link].push_back(marker(now + 24'd16));
      end
      wait_sent(50);
      wait_drained(100, "others step on");
      idle(10);
      $display("step %0d: others at %h, high mark %b %h link %0d", step, now, high_valid, high_time, high_link);
      check(high_valid && !time_before(high_time, now) && time_before(high_time, now + 24'd17),
            $sformatf("high mark %h link %0d follows the present links at %h", high_time, high_link, now));
    end
    check(time_before(now, last_take), "the last take of node n2 now compares as later than the others");
    check(key_drops > drops_before, "level 1 keys dropped when not the latest");

    // nothing taken, so the root's last marker stays as the high mark
    idle(20);
    check(marker_alone_cycles > alone_before, "root's last marker kept as the only candidate");
    check(high_valid && high_time == now + 24'd16 && high_link == 3'd0,
          $sformatf("high mark %h link %0d held at the last marker", high_time, high_link));

    // links 4 and 5 return after every present link's times, at the link rate
    late_before = late_drops[4] + late_drops[5];
    five_before = link_records_out[5];
    back        = now + 24'h1000;
    locked[4]   = 1'b1;
    locked[5]   = 1'b1;
    send_gap[4] = FRAME - 1;
    send_gap[5] = FRAME - 1;
    send_queue[4].push_back(marker(back));
    for (int index = 0; index < 8; index++) begin
      send_queue[5].push_back(hit(back + 24'd1 + 24'(index), 5, 20 + index));
    end
    send_queue[5].push_back(marker(back + 24'd20));
    idle(20);
    check(head_present[4] && head_present[5], "links 4 and 5 join after the others' times");
    wait_sent(200);
    send_gap[4] = 0;
    send_gap[5] = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(back + 24'd100));
    end
    wait_sent(100);
    wait_drained(200, "return after half the range");
    check(late_drops[4] + late_drops[5] == late_before, "nothing of links 4 and 5 counted late");
    check(link_records_out[5] - five_before == 8, "every record of link 5 merged");
  endtask

  // join mark of another link: a returning link fails its confirmation
  // behind a record of the racer at time 300, which the stalled output holds
  task automatic test_join_mark_link(input int returning, input int racer);
    int         late_before;
    int         records_before;
    int         markers_before;
    int         late_extra;
    logic [2:0] shown;
    shown      = racer > returning ? 3'd7 : 3'(returning);
    late_extra = racer > returning ? 1 : 0;
    $display("join mark of link %0d: link %0d returns behind its record and shows link number %0d",
             racer, returning, shown);
    restart();
    enable[returning] = 1'b0;
    join_all(24'd100);

    // hold the racer's record in the tree
    out_ready = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != returning && link != racer) begin
        send_queue[link].push_back(marker(24'd320));
      end
    end
    idle(4);
    send_queue[racer].push_back(hit(24'd300, racer, 1));
    send_queue[racer].push_back(marker(24'd320));
    idle(12);
    check(high_valid && high_time == 24'd300 && high_link == 3'(racer),
          $sformatf("high mark %h link %0d at the racer's record", high_time, high_link));

    // return behind the racer's record
    enable[returning] = 1'b1;
    late_before    = late_drops[returning];
    records_before = link_records_out[returning];
    send_queue[returning].push_back(hit(24'd250, returning, 1));
    idle(8);
    check(late_drops[returning] == late_before + 1, "returning record before the high mark dropped as late");
    check(head_present[returning] && head_valid[returning] && head_item[returning].marker
          && record_time(head_item[returning].record) == 24'd300 && head_item[returning].link == shown,
          $sformatf("link %0d shows %h link %0d behind the join mark, expected 00012c link %0d", returning,
                    record_time(head_item[returning].record), head_item[returning].link, shown));

    // release the output, the join mark follows the racer's record
    markers_before = markers_out;
    out_ready = 1'b1;
    idle(8);
    check(markers_out > markers_before && marker_time == 24'd300 && marker_link == shown,
          $sformatf("last marker %h link %0d, expected 00012c link %0d", marker_time, marker_link, shown));

    // send the mark's time, which passes only behind a lower link's mark
    send_queue[returning].push_back(hit(24'd300, returning, 2));
    send_queue[returning].push_back(hit(24'd301, returning, 3));
    idle(8);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd1000));
    end
    wait_sent(100);
    wait_drained(200, "join mark of another link");
    check(late_drops[returning] == late_before + 1 + late_extra,
          $sformatf("link %0d late drops %0d, expected %0d", returning, late_drops[returning] - late_before,
                    1 + late_extra));
    check(link_records_out[returning] - records_before == 2 - late_extra,
          $sformatf("link %0d records merged %0d, expected %0d", returning,
                    link_records_out[returning] - records_before, 2 - late_extra));
  endtask

  // stale root marker: the root emits a marker, then records alone carry
  // the present links more than half the time range past it, and a link
  // that returns ahead of them must join
  localparam int STALE_STEPS = 12;
  localparam int STALE_TAIL  = 200;

  task automatic test_stale_marker();
    roc_time_t start;
    roc_time_t tail;
    roc_time_t back;
    int        markers_before;
    int        records_before;
    int        late_before;
    int        five_before;
    $display("stale root marker: records alone carry links 0 to 4 half the time range past the last marker, link 5 returns");
    restart();
    enable[5] = 1'b0;
    start = 24'h100000;
    tail  = start + 24'(STALE_STEPS + 1) * 24'h100000;
    join_all(start);
    idle(4);
    check(marker_seen && marker_time == start && high_valid && high_time == start,
          $sformatf("root marker %b %h, high mark %b %h at the start", marker_seen, marker_time, high_valid, high_time));

    // load records alone, in jumps below half the range
    merge_hold = 1'b1;
    for (int link = 0; link < 5; link++) begin
      for (int step = 1; step <= STALE_STEPS; step++) begin
        send_queue[link].push_back(hit(start + 24'(step) * 24'h100000 + 24'(link), link, step));
      end
      for (int index = 0; index < STALE_TAIL; index++) begin
        send_queue[link].push_back(hit(tail + 24'(4 * index + link), link, 100 + index));
      end
    end
    wait_sent(400);
    enable[5]      = 1'b1;
    markers_before = markers_out;
    records_before = records_out;
    merge_hold     = 1'b0;

    // merge until the output is more than half the range past the marker
    for (int cycle = 0; cycle < 2000 && records_out - records_before < 5 * STALE_STEPS + 100; cycle++) begin
      @(negedge clk);
    end
    $display("records out %0d, last key %h link %0d, high mark %b %h link %0d", records_out - records_before,
             order_time, order_link, high_valid, high_time, high_link);
    check(time_before(order_time, start), "the root's last marker now compares as later than the records");
    check(markers_out == markers_before, "no marker emitted while records flow");

    // link 5 returns ahead of every present link, at the link rate
    late_before = late_drops[5];
    five_before = link_records_out[5];
    back        = tail + 24'(4 * STALE_TAIL) + 24'd1000;
    send_gap[5] = FRAME - 1;
    for (int index = 0; index < 8; index++) begin
      send_queue[5].push_back(hit(back + 24'(index), 5, index));
    end
    send_queue[5].push_back(marker(back + 24'd20));
    idle(12);
    check(head_present[5] && late_drops[5] == late_before, "link 5 joins ahead of the present links");
    check(markers_out == markers_before, "still no marker emitted when link 5 joined");
    wait_sent(200);
    send_gap[5] = 0;

    // drain
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(back + 24'd100));
    end
    wait_sent(100);
    wait_drained(2000, "stale root marker");
    check(late_drops[5] == late_before, $sformatf("link 5 late drops %0d, expected none", late_drops[5] - late_before));
    check(link_records_out[5] - five_before == 8,
          $sformatf("link 5 records merged %0d, expected 8", link_records_out[5] - five_before));
  endtask

  // root marker a full range old: records alone carry the present links
  // almost the whole time range past the root's last marker, and the output
  // stalls on the last record while the links' bounds, just after the marker
  // again, are shown. A link that returns between that record and the old
  // marker must join.
  task automatic test_wrapped_marker();
    roc_time_t start;
    int        markers_before;
    int        late_before;
    int        five_before;
    int        cycle;
    $display("root marker a full range old, output stalled on the last record, link 5 returns before the marker's time");
    restart();
    enable[5] = 1'b0;
    start = 24'h100000;
    join_all(start);
    idle(4);
    check(marker_seen && marker_time == start, $sformatf("root marker %b %h at the start", marker_seen, marker_time));

    // load records alone up to just before the marker's time, then bounds after it
    merge_hold = 1'b1;
    for (int link = 0; link < 5; link++) begin
      for (int step = 1; step < 16; step++) begin
        send_queue[link].push_back(hit(start + 24'(step) * 24'h100000 + 24'(link), link, step));
      end
      send_queue[link].push_back(hit(start - 24'd16 + 24'(link), link, 16));
      send_queue[link].push_back(marker(start + 24'd16));
    end
    wait_sent(100);
    enable[5]      = 1'b1;
    markers_before = markers_out;
    merge_hold     = 1'b0;

    // stall the output on the last record
    for (cycle = 0; cycle < 500 && !(out_valid && !out_item.marker && held_records() == 1); cycle++) begin
      @(negedge clk);
    end
    out_ready = 1'b0;
    check(cycle < 500 && markers_out == markers_before, "output stalled on the last record, no marker emitted before");
    idle(4);
    check(high_valid && high_time == start - 24'd12 && high_link == 3'd4,
          $sformatf("high mark %h link %0d at the last record taken, expected %h link 4", high_time, high_link,
                    start - 24'd12));

    // link 5 returns between the last record and the old marker
    late_before = late_drops[5];
    five_before = link_records_out[5];
    send_queue[5].push_back(hit(start - 24'd4, 5, 1));
    idle(8);
    check(head_present[5] && late_drops[5] == late_before, "link 5 joins between the last record and the old marker");
    out_ready = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(start + 24'd100));
    end
    wait_sent(100);
    wait_drained(200, "wrapped root marker");
    idle(10);
    check(late_drops[5] == late_before, $sformatf("link 5 late drops %0d, expected none", late_drops[5] - late_before));
    check(link_records_out[5] - five_before == 1,
          $sformatf("link 5 records merged %0d, expected 1", link_records_out[5] - five_before));
    check(markers_out > markers_before && marker_time == start + 24'd100,
          $sformatf("last marker %h, expected %h", marker_time, start + 24'd100));
  endtask

  // steady traffic, one frame per link, each link in its own slot
  int          traffic_cycle  = 0;
  int          traffic_serial = 0;
  roc_time_t   traffic_now    = '0;
  logic        traffic_on     [NUM_LINKS];
  roc_time_t   traffic_lag    [NUM_LINKS];
  logic        trailing_log   = 1'b0;
  logic [24:0] trailing_items [$];

  // send a hit, or a marker in every fifth frame, in each link's slot
  task automatic traffic_step();
    roc_time_t item_time;
    logic      is_marker;
    traffic_now = traffic_now + 24'(TIME_STEP);
    is_marker   = (traffic_cycle / FRAME) % 5 == 4;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (traffic_on[link] && traffic_cycle % FRAME == 2 * link) begin
        item_time = traffic_now - traffic_lag[link];
        if (is_marker) begin
          send_queue[link].push_back(marker(item_time));
        end else begin
          send_queue[link].push_back(hit(item_time, link, traffic_serial));
          traffic_serial++;
        end
        if (link == watch_link && trailing_log) begin
          trailing_items.push_back({is_marker, item_time});
        end
      end
    end
    traffic_cycle++;
    @(negedge clk);
  endtask

  // start every link on steady traffic, the trailing one behind by lag
  task automatic traffic_start(input int trailing, input int lag_frames);
    restart();
    watch_link    = trailing;
    trailing_log  = 1'b0;
    trailing_items.delete();
    traffic_cycle = 0;
    traffic_now   = 24'h010000;
    for (int link = 0; link < NUM_LINKS; link++) begin
      traffic_on[link]  = 1'b1;
      traffic_lag[link] = link == trailing ? 24'(lag_frames * FRAME * TIME_STEP) : '0;
    end
    join_all(traffic_now - traffic_lag[trailing] - 24'd1);
  endtask

  // stop the traffic and drain every link
  task automatic traffic_stop(input string what);
    for (int link = 0; link < NUM_LINKS; link++) begin
      traffic_on[link] = 1'b0;
    end
    wait_sent(100);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(traffic_now + 24'd1000));
    end
    wait_sent(100);
    wait_drained(3000, what);
  endtask

  // trailing link: a link whose front-end trails the others unlocks, goes
  // absent and relocks with the same trailing stream
  task automatic test_trailing_link(input int trailing, input int lag_frames);
    int late_before    [NUM_LINKS];
    int records_before;
    int claims_before;
    int relock_cycle;
    int first_record;
    int expected_late;
    int expected_records;
    logic      present_seen;
    roc_time_t item_time;
    $display("trailing link %0d behind by %0d frames, unlocks, drains and relocks", trailing, lag_frames);
    traffic_start(trailing, lag_frames);
    for (int link = 0; link < NUM_LINKS; link++) begin
      late_before[link] = late_drops[link];
    end

    // merge while present
    records_before = link_records_out[trailing];
    for (int cycle = 0; cycle < (lag_frames + 30) * FRAME; cycle++) begin
      traffic_step();
    end
    check(head_present[trailing], $sformatf("link %0d present with its trailing stream", trailing));
    check(link_records_out[trailing] > records_before, $sformatf("link %0d merged while present", trailing));
    for (int link = 0; link < NUM_LINKS; link++) begin
      check(late_drops[link] == late_before[link], $sformatf("link %0d no late drops while every link runs", link));
    end

    // unlock, drain and go absent while the others run on
    locked[trailing]     = 1'b0;
    traffic_on[trailing] = 1'b0;
    send_queue[trailing].delete();
    for (int cycle = 0; cycle < (lag_frames + 20) * FRAME && head_present[trailing]; cycle++) begin
      traffic_step();
    end
    check(!head_present[trailing], $sformatf("link %0d absent after draining", trailing));
    for (int cycle = 0; cycle < 20 * FRAME; cycle++) begin
      traffic_step();
    end

    // relock with the same trailing stream
    records_before        = link_records_out[trailing];
    claims_before         = claims;
    late_before[trailing] = late_drops[trailing];
    locked[trailing]      = 1'b1;
    traffic_on[trailing]  = 1'b1;
    trailing_log          = 1'b1;
    relock_cycle          = traffic_cycle;
    mark_valid            = 1'b0;
    first_record          = -1;
    present_seen          = 1'b0;
    for (int cycle = 0; cycle < (lag_frames + 40) * FRAME; cycle++) begin
      traffic_step();
      present_seen = present_seen | head_present[trailing];
      if (first_record < 0 && link_records_out[trailing] != records_before) begin
        first_record = traffic_cycle - relock_cycle;
      end
    end
    trailing_log = 1'b0;
    check(claims == claims_before + 1, $sformatf("link %0d claimed presence once after the relock", trailing));
    check(present_seen && head_present[trailing], $sformatf("link %0d present again", trailing));
    check(link_records_out[trailing] > records_before, $sformatf("link %0d hits merged after the relock", trailing));
    traffic_stop("trailing link");

    // only items up to the join mark are late
    expected_late    = 0;
    expected_records = 0;
    foreach (trailing_items[index]) begin
      item_time = trailing_items[index][23:0];
      if (mark_valid && !key_before(mark_time, mark_link, item_time, 3'(trailing))) begin
        expected_late++;
      end else if (!trailing_items[index][24]) begin
        expected_records++;
      end
    end
    $display("join mark %b %h link %0d, %0d items after the relock, %0d late, first record %0d cycles after the relock",
             mark_valid, mark_time, mark_link, trailing_items.size(), late_drops[trailing] - late_before[trailing],
             first_record);
    check(late_drops[trailing] - late_before[trailing] == expected_late,
          $sformatf("link %0d late drops %0d, expected %0d before the join mark", trailing,
                    late_drops[trailing] - late_before[trailing], expected_late));
    check(link_records_out[trailing] - records_before == expected_records,
          $sformatf("link %0d records merged %0d, expected %0d", trailing,
                    link_records_out[trailing] - records_before, expected_records));
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (link != trailing) begin
        check(late_drops[link] == late_before[link], $sformatf("link %0d no late drops", link));
      end
    end
  endtask

  // trailing markers: a relocked link that sends only markers behind the
  // high mark stays absent and never stops the others
  task automatic test_trailing_markers(input int trailing, input int lag_frames);
    int late_before;
    int others_before;
    int markers_sent;
    int held_most;
    logic      present_seen;
    roc_time_t item_time;
    $display("trailing markers: link %0d relocks %0d frames behind and sends only markers", trailing, lag_frames);
    traffic_start(trailing, lag_frames);
    for (int cycle = 0; cycle < (lag_frames + 20) * FRAME; cycle++) begin
      traffic_step();
    end
    locked[trailing]     = 1'b0;
    traffic_on[trailing] = 1'b0;
    send_queue[trailing].delete();
    for (int cycle = 0; cycle < (lag_frames + 40) * FRAME; cycle++) begin
      traffic_step();
    end
    check(!head_present[trailing], $sformatf("link %0d absent after draining", trailing));

    // markers only, one a frame, behind the others by the lag
    late_before   = late_drops[trailing];
    others_before = records_out;
    markers_sent  = 0;
    held_most     = 0;
    present_seen  = 1'b0;
    locked[trailing] = 1'b1;
    for (int cycle = 0; cycle < 40 * FRAME; cycle++) begin
      if (cycle % FRAME == 2 * trailing) begin
        item_time = traffic_now - 24'(lag_frames * FRAME * TIME_STEP);
        send_queue[trailing].push_back(marker(item_time));
        markers_sent++;
      end
      traffic_step();
      present_seen = present_seen | head_present[trailing];
      if (held_records() > held_most) begin
        held_most = held_records();
      end
    end
    idle(4);
    $display("markers sent %0d, late %0d, most records held %0d", markers_sent, late_drops[trailing] - late_before, held_most);
    check(!present_seen, $sformatf("link %0d stays absent while it sends markers behind the high mark", trailing));
    check(late_drops[trailing] - late_before == markers_sent, "every marker behind the high mark dropped as late");
    check(records_out - others_before > 30 * (NUM_LINKS - 1), "the others' records keep leaving");
    check(held_most < 4 * NUM_LINKS, $sformatf("the others' records do not pile up (%0d held)", held_most));
    traffic_stop("trailing markers");
  endtask

  // R15: markers are never duplicated or presented ahead of records in flight
  task automatic test_r15();
    int markers_before;
    $display("R15 held marker and reads in flight");
    restart();
    join_all(24'd50);
    markers_before = markers_out;
    send_queue[0].push_back(marker(24'd100));
    idle(10);
    for (int index = 0; index <= 20; index++) begin
      send_queue[0].push_back(hit(24'd100 + 24'(index), 0, index));
    end
    send_queue[0].push_back(hit(24'd150, 0, 99));
    send_queue[1].push_back(hit(24'd130, 1, 1));
    for (int link = 2; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd200));
    end
    send_queue[1].push_back(marker(24'd200));
    wait_sent(100);
    idle(20);
    send_queue[0].push_back(marker(24'd300));
    for (int link = 1; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd300));
    end
    wait_sent(100);
    wait_drained(200, "R15");
    check(markers_out > markers_before, "markers emitted");
  endtask

  // R15 at the end of a drain: a write steals a read slot, so the head runs
  // empty while the last reads are in flight and a newer marker set the bound
  task automatic test_r15_steal(input int offset);
    restart();
    merge_hold = 1'b1;
    join_all(24'd100);
    for (int index = 0; index < 14; index++) begin
      send_queue[0].push_back(hit(24'd101 + 24'(index), 0, index));
    end
    send_queue[1].push_back(hit(24'd250, 1, 1));
    for (int link = 2; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd400));
    end
    wait_sent(100);
    merge_hold = 1'b0;
    idle(offset);
    send_queue[0].push_back(hit(24'd200, 0, 99));
    send_queue[0].push_back(marker(24'd300));
    idle(20);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd1000));
    end
    wait_sent(100);
    wait_drained(200, "R15 steal");
  endtask

  // A bound that advances while the root output holds a marker and is
  // stalled becomes a marker once the output moves again.
  task automatic test_stalled_marker();
    $display("marker of a bound shown while the root output is stalled");
    restart();
    join_all(24'd100);
    wait_sent(100);
    idle(20);
    out_ready = 1'b0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd200));
    end
    wait_sent(100);
    idle(20);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(24'd300));
    end
    wait_sent(100);
    idle(20);
    out_ready = 1'b1;
    idle(20);
    check(marker_time == 24'd300 && marker_link == 3'd0,
          $sformatf("last marker %h link %0d, expected 00012c link 0", marker_time, marker_link));
  endtask

  // random traffic with link loss and return
  task automatic test_random(input int cycles);
    roc_time_t now;
    roc_time_t last_sent [NUM_LINKS];
    int        latency   [NUM_LINKS];
    int        rate      [NUM_LINKS];
    int        down      [NUM_LINKS];
    int        hold_left;
    int        ready_percent;
    int        serial;
    int        link_losses;
    int        late_before;
    $display("random traffic with link loss and return, %0d cycles", cycles);
    restart();
    now = 24'($urandom);
    serial = 0;
    link_losses = 0;
    late_before = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      latency[link]   = $urandom_range(0, 300);
      rate[link]      = $urandom_range(3, 20);
      last_sent[link] = now - 24'(latency[link]);
      down[link]      = 0;
      late_before    += late_drops[link];
      send_queue[link].push_back(marker(last_sent[link]));
    end
    hold_left = 0;
    ready_percent = 100;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      now = now + 24'($urandom_range(0, 4));
      if (cycle % 1000 == 0) begin
        ready_percent = $urandom_range(0, 1) == 0 ? 100 : $urandom_range(30, 100);
      end
      out_ready = ($urandom_range(1, 100) <= ready_percent);
      if (hold_left != 0) begin
        hold_left--;
      end else if ($urandom_range(0, 3999) == 0) begin
        hold_left = $urandom_range(20, 300);
      end
      merge_hold = hold_left != 0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (down[link] != 0) begin
          down[link]--;
          if (down[link] == 0) begin
            locked[link] = 1'b1;
            enable[link] = 1'b1;
            // return with a backlog of old records half of the time
            if ($urandom_range(0, 1) == 0) begin
              last_sent[link] = now - 24'(latency[link]) - 24'($urandom_range(0, 2000));
            end else begin
              last_sent[link] = now - 24'(latency[link]);
            end
          end
        end else if ($urandom_range(0, 2999) == 0) begin
          link_losses++;
          send_queue[link].delete();
          down[link] = $urandom_range(10, 800);
          if ($urandom_range(0, 2) == 0) begin
            enable[link] = 1'b0;
          end else begin
            locked[link] = 1'b0;
          end
        end else if (send_queue[link].size() < 4) begin
          if ($urandom_range(1, rate[link]) == 1) begin
            if (time_before(last_sent[link], now - 24'(latency[link]))) begin
              last_sent[link] = last_sent[link] + 24'($urandom_range(0, 6));
            end
            send_queue[link].push_back(hit(last_sent[link], link, serial));
            serial++;
          end else if ($urandom_range(0, 40) == 0) begin
            if (time_before(last_sent[link], now - 24'(latency[link]))) begin
              last_sent[link] = now - 24'(latency[link]);
            end
            send_queue[link].push_back(marker(last_sent[link]));
          end
        end
      end
      @(negedge clk);
    end
    merge_hold = 1'b0;
    out_ready  = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      down[link]   = 0;
      locked[link] = 1'b1;
      enable[link] = 1'b1;
      send_queue[link].push_back(marker(now + 24'd10000));
    end
    wait_sent(200);
    for (int link = 0; link < NUM_LINKS; link++) begin
      send_queue[link].push_back(marker(now + 24'd20000));
    end
    wait_sent(200);
    wait_drained(5000, "random traffic");
    for (int link = 0; link < NUM_LINKS; link++) begin
      late_before -= late_drops[link];
    end
    $display("link losses %0d, late drops %0d, records out %0d, markers out %0d",
             link_losses, -late_before, records_out, markers_out);
  endtask

  localparam int TRAILING_LAGS [5] = '{0, 8, 12, 20, 40};

  initial begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      enable[link]     = 1'b0;
      locked[link]     = 1'b1;
      rec_valid[link]  = 1'b0;
      rec_marker[link] = 1'b0;
      rec_data[link]   = '0;
      send_gap[link]   = 0;
      send_wait[link]  = 0;
      late_drops[link] = 0;
      overflow_drops[link] = 0;
      discarded[link]  = 0;
      link_records_out[link] = 0;
    end
    idle(3);
    rst_n = 1'b1;
    idle(2);
    test_merge_rate();
    test_one_backlog(1'b0);
    test_one_backlog(1'b1);
    test_hits_only();
    test_unlock();
    test_return();
    for (int node = 0; node < 3; node++) begin
      test_tie_join(node);
    end
    $display("S3 join race at offsets -8 to 7 against records and markers of links 2 and 4");
    for (int racer = 2; racer <= 4; racer += 2) begin
      for (int kind = 0; kind < 2; kind++) begin
        race_joins = 0;
        race_lates = 0;
        for (int offset = -8; offset < 8; offset++) begin
          test_join_race(offset, racer, kind == 1);
        end
        $display("racer link %0d %s: joined at %0d offsets, late at %0d", racer, kind == 1 ? "marker" : "record",
                 race_joins, race_lates);
        check(race_joins != 0 && race_lates != 0, "both outcomes of the race reached");
      end
    end
    test_r15();
    test_ties();
    test_stale_high();
    test_stale_level_one(1'b1);
    test_stale_level_one(1'b0);
    test_join_mark_link(1, 4);
    test_join_mark_link(0, 1);
    test_join_mark_link(5, 2);
    test_stale_marker();
    test_wrapped_marker();
    foreach (TRAILING_LAGS[index]) begin
      test_trailing_link(5, TRAILING_LAGS[index]);
    end
    test_trailing_link(1, 20);
    test_trailing_markers(3, 20);
    test_stalled_marker();
    $display("R15 write steal at the end of a drain, offsets 0 to 15");
    for (int offset = 0; offset < 16; offset++) begin
      test_r15_steal(offset);
    end
    test_random(80000);
    idle(2);
    check(record_pulses == records_out, $sformatf("merge record counter %0d, records %0d", record_pulses, records_out));
    $display("records out %0d, markers out %0d", records_out, markers_out);
    $display("level 1 keys dropped %0d, root markers dropped %0d, cycles with the root's marker the only candidate %0d",
             key_drops, marker_drops, marker_alone_cycles);
    for (int link = 0; link < NUM_LINKS; link++) begin
      $display("link %0d: records out %0d, late %0d, overflow %0d, discarded by disable %0d",
               link, link_records_out[link], late_drops[link], overflow_drops[link], discarded[link]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
