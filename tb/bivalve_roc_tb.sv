// Bivalve-ROC chip testbench

`timescale 1ns/1ps

module bivalve_roc_tb;

  import roc_tb_pkg::*;
  import roc_model_pkg::*;

  // chip pins
  logic        clk;
  logic        rst_n;
  logic        orbit;
  logic        scan_en;
  logic        test_mode;
  logic        busy;
  logic [5:0]  link_clk;
  logic [3:0]  link_data [LINKS];
  logic        ring_clk;
  logic        ring_in;
  logic        ring_load;
  logic        ring_out;
  logic        out_clk;
  logic        out_frame;
  logic [23:0] out_data;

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

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    link_driver #(
      .LINK (link)
    ) u_driver (
      .link_clk  (link_clk[link]),
      .link_data (link_data[link])
    );
  end

  ring_driver u_ring (
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_load (ring_load),
    .ring_out  (ring_out)
  );

  out_receiver u_receiver (
    .out_clk   (out_clk),
    .out_frame (out_frame),
    .out_data  (out_data)
  );

  roc_model model;
  realtime  clk_period;
  string    test_name;
  int       auto_base [LINKS];
  int       harmonic;
  logic [5:0] enables;
  time_list frame_linear_log [LINKS];
  longint   last_queued [LINKS];

  //--------------------------------------------------------------------
  // clocks and plusargs

  initial begin
    string text;
    clk_period = 10.0;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
  end

  // core clock, stopped low on request
  bit core_clock_stopped = 1'b0;

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(clk_period / 2.0);
      if (!clk) begin
        wait (!core_clock_stopped);
      end
      clk = ~clk;
    end
  end

  // link 4's clock edges, for the phase of its clock monitor
  int link4_edges = 0;
  always @(posedge link_clk[4]) begin
    link4_edges++;
  end

  // Link clocks lie within 0.5% of 10 ns and start at different phases.
  initial begin
    link_period[0] = 9.95;
    link_period[1] = 10.03;
    link_period[2] = 9.97;
    link_period[3] = 10.05;
    link_period[4] = 9.99;
    link_period[5] = 10.01;
    for (int link = 0; link < LINKS; link++) begin
      link_phase[link]         = 0.7 + 1.6 * link;
      link_clock_stopped[link] = 1'b0;
      auto_time[link]          = '0;
    end
  end

  //--------------------------------------------------------------------
  // failure, pass and watchdog

  initial begin
    if ($test$plusargs("keep_going")) begin
      wait (0);
    end
    wait (errors > 0);
    #500;
    $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  task automatic finish_pass();
    #200;
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic watchdog(realtime limit);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0t ns", test_name, limit));
      end
    join_none
  endtask

  function automatic void progress(string text);
    $display("[%0t ns] %s", $realtime, text);
  endfunction

  //--------------------------------------------------------------------
  // ring access

  // One transaction; the returned frame is the previous read's result.
  task automatic ring_transfer(bit write, logic [10:0] address, logic [31:0] data,
                               output logic [43:0] returned);
    bit aborted;
    u_ring.transact(write, address, data, returned, aborted);
    if (aborted) begin
      fail("ring transaction cut by a reset");
    end
  endtask

  task automatic ring_write(logic [10:0] address, logic [31:0] data);
    logic [43:0] returned;
    ring_transfer(1'b1, address, data, returned);
  endtask

  // Read a list of registers. The result of a read is loaded at the next
  // frame's load and shifted out with the frame after that.
  task automatic ring_read(input logic [10:0] addresses [$], output logic [31:0] values [$]);
    logic [43:0] returned;
    values.delete();
    for (int index = 0; index < addresses.size() + 2; index++) begin
      if (index < addresses.size()) begin
        ring_transfer(1'b0, addresses[index], 32'h0, returned);
      end else begin
        ring_transfer(1'b0, REG_STATUS, 32'h0, returned);
      end
      if (index >= 2) begin
        if (returned[43:32] !== {1'b0, addresses[index - 2]}) begin
          fail($sformatf("ring read of %03h returned %011h", addresses[index - 2], returned));
        end
        values.push_back(returned[31:0]);
      end
    end
  endtask

  task automatic ring_read_one(logic [10:0] address, output logic [31:0] value);
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    addresses.push_back(address);
    ring_read(addresses, values);
    value = values[0];
  endtask

  task automatic write_control(logic [5:0] link_enable, bit merge_hold, bit run_arm, bit discard = 1'b0,
                               bit keep_records = 1'b0);
    ring_write(REG_CONTROL, {24'h0, run_arm, merge_hold, link_enable});
    for (int link = 0; link < LINKS; link++) begin
      model.set_enable(link, link_enable[link], discard);
    end
    enables = link_enable;
    if (run_arm) begin
      model.arm(keep_records);
      order_valid = 1'b0;
      orbit_known = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        auto_base[link] = auto_markers_sent[link];
      end
    end
    model.set_hold(merge_hold);
  endtask

  task automatic write_setting(logic [10:0] address, logic [31:0] value);
    ring_write(address, value);
    case (address)
      REG_START_ORBIT: model.start_orbit = value[8:0];
      REG_COINC_TIME:  model.coinc_time  = int'(value[7:0]);
      REG_HARMONIC: begin
        model.harmonic = int'(value[10:0]);
        harmonic       = int'(value[10:0]);
      end
      REG_GATE_ENABLE: model.gate_enable = value[7:0];
      REG_BUSY_THRESHOLD: model.busy_threshold = int'(value[10:0]);
      REG_BUSY_HYSTERESIS: model.busy_hysteresis = int'(value[10:0]);
      default: ;
    endcase
  endtask

  // table word: window start [4:0], window end [12:8], gate class [18:16]
  task automatic write_bucket(int bucket, int first, int last, int gate_class);
    logic [31:0] word;
    word = {13'h0, 3'(gate_class), 3'h0, 5'(last), 3'h0, 5'(first)};
    ring_write(11'(bucket), word);
    model.write_table(bucket, word);
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read_one(REG_STATUS, status);
  endtask

  // Check chip counters against the model; backlog counters are timing
  // and are only held to records <= cycles.
  task automatic check_chip_counters(string label);
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    for (int counter = 0; counter < CHIP_COUNTERS; counter++) begin
      addresses.push_back(REG_MERGE_RECORDS + 11'(counter));
    end
    ring_read(addresses, values);
    for (int counter = 0; counter < CHIP_COUNTERS; counter++) begin
      if (counter == CC_BACKLOG_CYCLES || counter == CC_BACKLOG_RECORDS) begin
        continue;
      end
      if (values[counter] > 32'(model.chip[counter]) ||
          values[counter] < 32'(model.chip[counter] - model.chip_optional[counter])) begin
        fail($sformatf("%s: chip counter %03h is %0d, model %0d less up to %0d optional", label,
                       addresses[counter], values[counter], model.chip[counter], model.chip_optional[counter]));
      end
    end
    if (values[CC_BACKLOG_RECORDS] > values[CC_BACKLOG_CYCLES]) begin
      fail($sformatf("%s: backlog records %0d above backlog cycles %0d", label,
                     values[CC_BACKLOG_RECORDS], values[CC_BACKLOG_CYCLES]));
    end
    progress($sformatf("%s: chip counters ok (merged %0d, bunch drops %0d, merges %0d, forced %0d, frames %0d, events %0d, orbit words %0d)",
                       label, values[CC_MERGE_RECORDS], values[CC_BUNCH_DROPS], values[CC_WINDOW_MERGES],
                       values[CC_WINDOW_FORCED], values[CC_OUT_FRAMES], values[CC_OUT_EVENTS],
                       values[CC_OUT_ORBIT_WORDS]));
  endtask

  // Idle markers may be counted as markers, start drops or late drops
  // depending on where they fall against an arm or a join, so those
  // three counters get the markers sent since the arm as slack.
  task automatic check_link_counters(int link, string label);
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    int          slack;
    int          low;
    int          high;
    for (int counter = 0; counter < LINK_COUNTERS; counter++) begin
      addresses.push_back(REG_LINK_COUNTERS + 11'(8 * link + counter));
    end
    ring_read(addresses, values);
    slack = auto_markers_sent[link] - auto_base[link] + 1;
    for (int counter = 0; counter < LINK_COUNTERS; counter++) begin
      low  = model.link_min[link][counter];
      high = model.link_max[link][counter];
      if (counter == LC_MARKERS || counter == LC_START_DROP || counter == LC_LATE) begin
        high = high + slack;
      end
      if (values[counter][31:16] != 16'h0) begin
        fail($sformatf("%s: link %0d counter %0d has bits above 15: %08h", label, link, counter, values[counter]));
      end
      if (high - low < 65536 && !in_range16(values[counter][15:0], low, high)) begin
        fail($sformatf("%s: link %0d counter %0d is %0d, model %0d to %0d", label, link, counter,
                       values[counter], low, high));
      end
    end
    progress($sformatf("%s: link %0d counters ok (records %0d, markers %0d, frame errors %0d, order %0d, late %0d, overflow %0d, start %0d, clock %0d)",
                       label, link, values[0], values[1], values[2], values[3], values[4], values[5],
                       values[6], values[7]));
  endtask

  function automatic bit in_range16(logic [15:0] value, int low, int high);
    for (int candidate = low; candidate <= high; candidate++) begin
      if (value == 16'(candidate)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  //--------------------------------------------------------------------
  // link streams, queued to the driver and told to the model

  // Queue updates go through handles; see frame_list.
  function automatic void queue_frame(int link, frame_t frame, longint linear);
    frame_list frames;
    time_list  times;
    frames = link_queue[link];
    frames.items.push_back(frame);
    if (frame.nibbles == FRAME_NIBBLES) begin
      times = frame_linear_log[link];
      times.items.push_back(linear);
    end
  endfunction

  function automatic void send_hit(int link, longint linear, logic [15:0] pixel, logic [7:0] tot,
                                   bit optional = 1'b0);
    frame_t frame;
    frame = hit_frame(pixel, to_time(linear, harmonic), tot);
    queue_frame(link, frame, linear);
    last_queued[link] = linear;
    model.frame(link, frame, linear, 1'b0, optional);
  endfunction

  function automatic void send_marker(int link, longint linear, bit uncertain = 1'b0);
    frame_t frame;
    frame = marker_frame(to_time(linear, harmonic));
    queue_frame(link, frame, linear);
    last_queued[link] = linear;
    model.frame(link, frame, linear, uncertain);
  endfunction

  function automatic void send_bad(int link, logic [3:0] header, logic [47:0] payload = 48'h0);
    frame_t frame;
    frame = bad_frame(header, payload);
    queue_frame(link, frame, 0);
    model.frame(link, frame, 0, 1'b0);
  endfunction

  function automatic void send_gap(int link, int nibbles);
    queue_frame(link, gap_frame(nibbles), 0);
  endfunction

  function automatic void set_idle_time(int link, longint linear);
    auto_time[link] = to_time(linear, harmonic);
  endfunction

  function automatic int queued(int link);
    frame_list frames;
    frames = link_queue[link];
    return frames.items.size();
  endfunction

  // wait until every link has sent its queue, plus two frames in flight
  task automatic wait_links_sent(realtime limit = 200000.0);
    realtime started;
    bit      busy_link;
    started = $realtime;
    forever begin
      busy_link = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        if (link_queue[link].items.size() > 0) begin
          busy_link = 1'b1;
        end
      end
      if (!busy_link) begin
        break;
      end
      if ($realtime - started > limit) begin
        fail("link queues did not drain");
        break;
      end
      #100;
    end
    #300;
  endtask

  // wait until the port has sent every predicted word
  task automatic wait_output(string label, realtime limit = 50000.0);
    realtime started;
    started = $realtime;
    while (required_words() > 0 && $realtime - started < limit) begin
      #100;
    end
    #500;
    match_words();
    if (required_words() > 0) begin
      diagnose();
      fail($sformatf("%s: %0d predicted words not sent, next %012h", label, expected_words.size(),
                     expected_words[0].word));
    end
    if (seen_words.size() > 0) begin
      fail($sformatf("%s: %0d words sent beyond the prediction, first %012h at %0t ns", label,
                     seen_words.size(), seen_words[0].word, seen_words[0].at));
    end
  endtask

  // print the chip's view before failing on a missing output
  task automatic diagnose();
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    addresses.push_back(REG_STATUS);
    for (int counter = 0; counter < CHIP_COUNTERS; counter++) begin
      addresses.push_back(REG_MERGE_RECORDS + 11'(counter));
    end
    for (int link = 0; link < LINKS; link++) begin
      addresses.push_back(REG_LINK_COUNTERS + 11'(8 * link + LC_RECORDS));
      addresses.push_back(REG_LINK_COUNTERS + 11'(8 * link + LC_MARKERS));
    end
    ring_read(addresses, values);
    foreach (values[index]) begin
      if (index >= 1 && index <= CHIP_COUNTERS) begin
        progress($sformatf("diagnosis: register %03h = %0d, model %0d", addresses[index], values[index],
                           model.chip[index - 1]));
      end else begin
        progress($sformatf("diagnosis: register %03h = %08h", addresses[index], values[index]));
      end
    end
    progress($sformatf("diagnosis: model merged %0d, bunch drops %0d, events %0d; port frames %0d",
                       model.chip[CC_MERGE_RECORDS], model.chip[CC_BUNCH_DROPS], model.chip[CC_OUT_EVENTS],
                       frames_seen));
  endtask

  //--------------------------------------------------------------------
  // reset and run opening

  // Hold rst_n low with every clock running; the port must idle.
  task automatic chip_reset(realtime length);
    frame_list frames;
    rst_n         = 1'b0;
    chip_in_reset = 1'b1;
    u_ring.abort  = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      engine_on[link] = 1'b0;
      frames = link_queue[link];
      frames.items.delete();
    end
    model.chip_reset();
    harmonic = 1024;
    enables  = '0;
    #(2.0 * clk_period);
    judge_outputs = 1'b1;
    expect_idle   = 1'b1;
    #(length - 2.0 * clk_period);
    if (busy !== 1'b1) begin
      fail($sformatf("busy is %b in reset", busy));
    end
    expected_words.delete();
    seen_words.delete();
    order_valid = 1'b0;
    orbit_known = 1'b0;
    rst_n = 1'b1;
    chip_in_reset = 1'b0;
    #(4.0 * clk_period);
    expect_idle = 1'b0;
    u_ring.abort = 1'b0;
  endtask

  // Enable the links on idle markers before the start orbit, wait for lock,
  // arm with the merge held, and open every link at the start time.
  task automatic open_run(logic [5:0] link_enable, longint start_linear, bit open_marker = 1'b1);
    logic [31:0] status;
    if (imitates_header(to_time(start_linear - 32 * harmonic, harmonic))) begin
      fail("bench: idle markers before the start orbit imitate a header");
    end
    for (int link = 0; link < LINKS; link++) begin
      set_idle_time(link, start_linear - 32 * harmonic);
    end
    write_setting(REG_START_ORBIT, 32'(to_time(start_linear, harmonic) >> 15));
    if (enables != link_enable) begin
      write_control(link_enable, 1'b0, 1'b0);
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      #2000;
      read_status(status);
      if (status[5:0] == link_enable) begin
        break;
      end
      if (attempt == 19) begin
        fail($sformatf("links %06b did not lock, status %08h", link_enable, status));
      end
    end
    write_control(link_enable, 1'b1, 1'b1);
    for (int link = 0; link < LINKS; link++) begin
      if (link_enable[link]) begin
        model.lock(link);
      end
    end
    #300;
    for (int link = 0; link < LINKS; link++) begin
      if (link_enable[link] && open_marker) begin
        send_marker(link, start_linear);
        set_idle_time(link, start_linear);
      end
    end
  endtask

  task automatic wait_present(logic [5:0] expected);
    logic [31:0] status;
    for (int attempt = 0; attempt < 10; attempt++) begin
      read_status(status);
      if (status[13:8] == expected) begin
        return;
      end
    end
    fail($sformatf("links present %06b, expected %06b", status[13:8], expected));
  endtask

  task automatic release_hold();
    write_control(enables, 1'b0, 1'b0);
  endtask

  //--------------------------------------------------------------------
  // sustained workload

  // Four bunches and a camshaft bunch in a ring of 992 buckets.
  int fill_bucket [5] = '{40, 288, 536, 784, 900};

  task automatic test_workload();
    int          per_crossing [5] = '{5, 4, 5, 4, 4};
    longint      start_linear;
    longint      last_linear [LINKS];
    int          orbits;
    int          buffered_at_release;
    int          first_index;
    int          pairs;
    int          gaps;
    int          idles;
    realtime     release_at;
    realtime     spacing;
    realtime     paired_time;
    logic [10:0] addresses [$];
    logic [31:0] values [$];

    watchdog(400000.0);
    ring_period = 100.0;
    chip_reset(500.0);
    progress("workload: reset done, ring at 100 ns");

    // Settings and fill pattern. Hits spread over fine bins 2 to 29, so about
    // 30% fall outside these windows and leave gaps in the window's input.
    write_setting(REG_HARMONIC, 992);
    write_setting(REG_COINC_TIME, 12);
    write_setting(REG_GATE_ENABLE, 32'hFF);
    for (int bunch = 0; bunch < 4; bunch++) begin
      write_bucket(fill_bucket[bunch], 6, 26, 1);
    end
    write_bucket(fill_bucket[4], 9, 22, 2);
    start_linear = linear_time(3, 0, 0, harmonic);
    open_run(6'h3F, start_linear);
    progress("workload: links locked, run armed with merge_hold");

    // hits at line rate, one frame in 13 link cycles on every link
    orbits = 18;
    for (int link = 0; link < LINKS; link++) begin
      last_linear[link] = start_linear;
    end
    for (int orbit_index = 0; orbit_index < orbits; orbit_index++) begin
      for (int crossing = 0; crossing < 5; crossing++) begin
        for (int link = 0; link < LINKS; link++) begin
          queue_crossing(link, 3 + orbit_index, fill_bucket[crossing],
                         per_crossing[(crossing + link + orbit_index) % 5], last_linear[link]);
        end
      end
    end
    close_links(linear_time(3 + orbits, 0, 31, harmonic));

    // hold until every buffer has a backlog of over 100 records
    wait_present(6'h3F);
    progress("workload: all links present");
    for (int link = 0; link < LINKS; link++) begin
      while (frames_sent[link] < auto_markers_sent[link] + 110) begin
        #100;
      end
    end
    log_frames = 1'b1;
    frame_log.delete();
    release_hold();
    release_at = last_load_at;
    model.merge_until(linear_time(3 + orbits, 0, 32, harmonic));
    buffered_at_release = frames_sent[0] - auto_markers_sent[0];
    for (int link = 1; link < LINKS; link++) begin
      if (frames_sent[link] - auto_markers_sent[link] < buffered_at_release) begin
        buffered_at_release = frames_sent[link] - auto_markers_sent[link];
      end
    end
    progress($sformatf("workload: merge_hold cleared at %0t ns, %0d records or more buffered per link",
                       release_at, buffered_at_release - 2));

    wait_links_sent();
    wait_output("workload");

    // [R8] Events that one hit released were due in the window together, so
    // the FIFO holds the next of them while the port sends one, however far
    // the output has backed up into the window and the merge. The port must
    // then send it at once. Only hits buffered at the release are judged,
    // because later the links' own idle markers, which the model leaves out,
    // can release part of a group early. The port rate is measured over the
    // same pairs of frames, an orbit word and its event included.
    first_index = -1;
    foreach (frame_log[index]) begin
      if (frame_log[index] > release_at) begin
        first_index = index;
        break;
      end
    end
    log_frames = 1'b0;
    if (first_index < 0 || frame_log.size() - first_index != model.release_trigger.size()) begin
      fail($sformatf("workload: %0d frames logged after the release, model %0d", frame_log.size() - first_index,
                     model.release_trigger.size()));
    end else begin
      pairs       = 0;
      gaps        = 0;
      idles       = 0;
      paired_time = 0.0;
      for (int frame = 1; frame < model.release_trigger.size(); frame++) begin
        spacing = frame_log[first_index + frame] - frame_log[first_index + frame - 1];
        if (spacing > 2.5 * clk_period) begin
          idles++;
        end
        if (model.release_trigger[frame] < 0 || model.release_trigger[frame] > LINKS * (buffered_at_release - 4) ||
            model.release_trigger[frame] != model.release_trigger[frame - 1]) begin
          continue;
        end
        pairs++;
        paired_time += spacing;
        if (spacing > 2.5 * clk_period) begin
          gaps++;
          progress($sformatf("[R8] idle of %0.0f cycles before frame %0d at %0t ns, released with the frame before it",
                             spacing / clk_period - 2.0, frame, frame_log[first_index + frame]));
        end
      end
      if (pairs < 200) begin
        fail($sformatf("[R8] workload: only %0d frames were released together with the frame before them", pairs));
      end else begin
        $display("FIGURE output_mevents_per_s %0.2f", pairs * 1000.0 / paired_time);
      end
      if (gaps > 0) begin
        fail($sformatf("[R8] workload: port idled %0d times in %0d frames the FIFO held", gaps, pairs));
      end else begin
        progress($sformatf("[R8] workload: no idle before any of %0d buffered frames released with the frame before them, %0d idles elsewhere",
                           pairs, idles));
      end
    end

    // merge rate from the backlog counters
    addresses = '{REG_BACKLOG_RECORDS, REG_BACKLOG_CYCLES, REG_MERGE_RECORDS, REG_OUT_FRAMES,
                  REG_OUT_EVENTS, REG_WINDOW_MERGES};
    ring_read(addresses, values);
    if (values[1] == 0) begin
      fail("[R16] workload: no backlog cycle counted, merge rate unmeasured");
    end else begin
      $display("FIGURE merge_rate_pct %0.1f", 100.0 * values[0] / values[1]);
      progress($sformatf("[R16] workload: %0d backlog records in %0d backlog cycles", values[0], values[1]));
    end
    if (values[2] != 32'(model.chip[CC_MERGE_RECORDS]) || values[3] != 32'(model.chip[CC_OUT_FRAMES]) ||
        values[4] != 32'(model.chip[CC_OUT_EVENTS]) || values[5] != 32'(model.chip[CC_WINDOW_MERGES])) begin
      fail($sformatf("workload: counters merged %0d frames %0d events %0d merges %0d, model %0d %0d %0d %0d",
                     values[2], values[3], values[4], values[5], model.chip[CC_MERGE_RECORDS],
                     model.chip[CC_OUT_FRAMES], model.chip[CC_OUT_EVENTS], model.chip[CC_WINDOW_MERGES]));
    end
    if (frames_seen != model.chip[CC_OUT_FRAMES]) begin
      fail($sformatf("workload: %0d frames seen on the port, model %0d", frames_seen, model.chip[CC_OUT_FRAMES]));
    end
    progress($sformatf("workload: %0d events and %0d orbit words matched the model, %0d merges",
                       events_seen, orbit_words_seen, model.chip[CC_WINDOW_MERGES]));
  endtask

  // Queue one bunch crossing of a link: hits sorted in fine time, with
  // charge-sharing neighbours a few bins after their seed pixel.
  task automatic queue_crossing(int link, int orbit_number, int bucket, int hits, inout longint last_linear);
    int          fine [$];
    logic [15:0] pixel [$];
    int          row;
    int          column;
    int          order [$];
    longint      linear;
    while (fine.size() < hits) begin
      row    = 1 + $urandom_range(253);
      column = 1 + $urandom_range(253);
      fine.push_back($urandom_range(29, 2));
      pixel.push_back(pixel_of(row, column));
      if (fine.size() < hits && $urandom_range(99) < 35) begin
        fine.push_back(fine[fine.size() - 1] + $urandom_range(2));
        if ($urandom_range(1)) begin
          pixel.push_back(pixel_of(row + 1, column));
        end else begin
          pixel.push_back(pixel_of(row, column + 1));
        end
      end
    end
    for (int index = 0; index < hits; index++) begin
      order.push_back(index);
    end
    // stable sort by fine time
    for (int outer = 1; outer < hits; outer++) begin
      for (int inner = outer; inner > 0 && fine[order[inner]] < fine[order[inner - 1]]; inner--) begin
        int swap;
        swap               = order[inner];
        order[inner]       = order[inner - 1];
        order[inner - 1]   = swap;
      end
    end
    for (int index = 0; index < hits; index++) begin
      linear = linear_time(orbit_number, bucket, fine[order[index]], harmonic);
      send_hit(link, linear, pixel[order[index]], 8'(1 + $urandom_range(254)));
      last_linear = linear;
    end
  endtask

  //--------------------------------------------------------------------
  // slot traffic: four crossings an orbit and one frame a slot on a link

  // Buckets and fine bins whose nibbles are never a header code, so that a
  // hunting deframer can lock on a run of equal idle markers. The fine bins
  // change with the crossing so that every node of the merge meets inputs
  // two bins apart, the earlier one on either side.
  int     slot_bucket [4] = '{96, 400, 600, 900};
  int     slot_fine [4][LINKS] = '{'{3, 1, 9, 7, 14, 12}, '{1, 3, 7, 9, 12, 14},
                                   '{4, 8, 6, 11, 2, 13}, '{6, 11, 4, 8, 6, 15}};
  longint slot_orbit;
  bit     engine_on   [LINKS];
  int     engine_slot [LINKS];
  int     engine_hits = 50;

  function automatic longint slot_linear(int slot, int link);
    return linear_time(slot_orbit + slot / 4, slot_bucket[slot % 4], (link < LINKS) ? slot_fine[slot % 4][link] : 20,
                       harmonic);
  endfunction

  function automatic logic [15:0] random_pixel();
    return pixel_of(1 + $urandom_range(199), 1 + $urandom_range(253));
  endfunction

  // Keep each running link three frames ahead. Link 0 always sends a hit
  // at the first crossing of an orbit, so a certain event opens each orbit.
  function automatic void engine_step();
    int slot;
    for (int link = 0; link < LINKS; link++) begin
      if (!engine_on[link]) begin
        continue;
      end
      while (queued(link) < 3) begin
        slot = engine_slot[link];
        if ((link == 0 && slot % 4 == 0) || $urandom_range(99) < engine_hits) begin
          send_hit(link, slot_linear(slot, link), random_pixel(), 8'(1 + $urandom_range(254)));
        end else begin
          send_marker(link, slot_linear(slot, link));
        end
        set_idle_time(link, slot_linear(slot, link));
        engine_slot[link]++;
      end
    end
    model.merge_until(merge_horizon());
  endfunction

  // items before the earliest last-queued time of a present link are known
  function automatic longint merge_horizon();
    longint horizon;
    horizon = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int link = 0; link < LINKS; link++) begin
      if (model.present[link] && model.locked[link] && last_queued[link] < horizon) begin
        horizon = last_queued[link];
      end
    end
    return horizon;
  endfunction

  initial begin
    forever begin
      #100;
      engine_step();
    end
  end

  // the latest slot any link has reached
  function automatic int engine_front();
    int front;
    front = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (engine_slot[link] > front) begin
        front = engine_slot[link];
      end
    end
    return front;
  endfunction

  // the slot the slowest running link has reached, which bounds the high mark
  function automatic int engine_now();
    int now;
    now = -1;
    for (int link = 0; link < LINKS; link++) begin
      if (engine_on[link] && (now < 0 || engine_slot[link] < now)) begin
        now = engine_slot[link];
      end
    end
    return now;
  endfunction

  // Stop the engine and close every present link after the given slot,
  // so that every window entry before it is released.
  function automatic void quiet(int slot);
    longint closing;
    closing = slot_linear(slot, LINKS);
    for (int link = 0; link < LINKS; link++) begin
      engine_on[link] = 1'b0;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (model.present[link] && model.locked[link]) begin
        send_marker(link, closing);
        set_idle_time(link, closing);
      end
    end
    model.merge_until(closing + 1);
  endfunction

  function automatic void resume(int slot, logic [5:0] links);
    for (int link = 0; link < LINKS; link++) begin
      if (links[link]) begin
        engine_slot[link] = slot;
        engine_on[link]   = 1'b1;
      end
    end
  endfunction

  task automatic setup_slots(int coinc);
    write_setting(REG_HARMONIC, 1024);
    write_setting(REG_COINC_TIME, coinc);
    write_setting(REG_GATE_ENABLE, 32'hFF);
    write_setting(REG_BUSY_THRESHOLD, 768);
    for (int crossing = 0; crossing < 4; crossing++) begin
      write_bucket(slot_bucket[crossing], 0, 31, crossing);
    end
  endtask

  task automatic start_slots(logic [5:0] links, longint orbit_number);
    slot_orbit = orbit_number;
    open_run(links, linear_time(orbit_number, 0, 0, harmonic));
    wait_present(links);
    release_hold();
    resume(0, links);
  endtask

  // A link that hunts again: idle markers over the lock, each maybe counted.
  function automatic void relock(int link, longint linear, int markers = 14);
    if (imitates_header(to_time(linear, harmonic))) begin
      fail("bench: relock markers imitate a header");
    end
    model.lock(link);
    for (int index = 0; index < markers; index++) begin
      send_marker(link, linear, 1'b1);
    end
  endfunction

  // Return a hunting, absent link to a running merge: markers over the
  // lock and a few hits far behind the other links (late drops), then
  // items far ahead (a certain join), then the engine again.
  function automatic void return_link(int link, int late_hits);
    int now;
    int behind;
    now    = engine_now();
    behind = now - 30;
    while (imitates_header(to_time(slot_linear(behind, link), harmonic))) begin
      behind--;
    end
    engine_on[link]   = 1'b0;
    model.join_after[link] = slot_linear(now + 8, 0);
    relock(link, slot_linear(behind, link));
    for (int index = 0; index < late_hits; index++) begin
      send_hit(link, slot_linear(now - 28 + index, link), random_pixel(), 8'(10 + index));
    end
    send_marker(link, slot_linear(now + 30, link));
    set_idle_time(link, slot_linear(now + 30, link));
    engine_slot[link] = now + 31;
    engine_on[link]   = 1'b1;
  endfunction

  // Keep an unlocked link silent until its buffered records have left, so
  // that it cannot relock while still present.
  task automatic wait_unlocked_drain(int link);
    realtime drained;
    drained = -1.0;
    while (drained < 0.0 || $realtime - drained < 1000.0) begin
      if (queued(link) == 0) begin
        send_gap(link, 12);
      end
      if (drained < 0.0 && !model.leaving[link] && model.pending[link].items.size() == 0) begin
        drained = $realtime;
      end
      #20;
    end
  endtask

  // let a taken-over link send its queue
  task automatic wait_link(int link);
    while (queued(link) > 0) begin
      #50;
    end
    #300;
  endtask

  //--------------------------------------------------------------------
  // coincidence and bunch windows

  function automatic longint at(int orbit_number, int bucket, int fine);
    return linear_time(orbit_number, bucket, fine, harmonic);
  endfunction

  // close every present link at one time and merge everything
  function automatic void close_links(longint linear);
    for (int link = 0; link < LINKS; link++) begin
      if (model.present[link] && model.locked[link]) begin
        send_marker(link, linear);
        set_idle_time(link, linear);
      end
    end
    model.merge_until(linear + 1);
  endfunction

  task automatic test_window();
    watchdog(600000.0);
    ring_period = 25.0;
    chip_reset(500.0);
    write_setting(REG_HARMONIC, 1024);
    write_setting(REG_COINC_TIME, 64);
    write_setting(REG_GATE_ENABLE, 32'hF7);
    write_setting(REG_BUSY_THRESHOLD, 768);
    for (int bucket = 10; bucket <= 12; bucket++) begin
      write_bucket(bucket, 0, 31, 0);
    end
    write_bucket(13, 0, 31, 7);
    write_bucket(14, 0, 31, 0);
    write_bucket(30, 0, 31, 3);
    write_bucket(31, 8, 20, 1);
    write_bucket(41, 0, 31, 5);
    write_bucket(35, 0, 31, 6);
    open_run(6'h3F, at(4, 0, 0));
    wait_present(6'h3F);
    release_hold();
    progress("window: run open, coincidence time 64");

    // [R14] the entry keeps its first hit's time, so link 0's merged
    // event leaves before link 1's later hit
    send_hit(0, at(5, 12, 4), pixel_of(10, 10), 8'd10);
    send_hit(1, at(5, 12, 14), pixel_of(50, 50), 8'd20);
    send_hit(0, at(5, 12, 24), pixel_of(10, 11), 8'd200);

    // neighbour rules on one link
    send_hit(2, at(5, 10, 0), pixel_of(100, 100), 8'd50);
    send_hit(2, at(5, 10, 1), pixel_of(100, 100), 8'd10);
    send_hit(2, at(5, 10, 2), pixel_of(101, 101), 8'd20);
    send_hit(2, at(5, 10, 3), pixel_of(102, 100), 8'd5);
    send_hit(2, at(5, 11, 0), pixel_of(0, 255), 8'd30);
    send_hit(2, at(5, 11, 1), pixel_of(0, 0), 8'd30);
    send_hit(2, at(5, 11, 2), pixel_of(255, 0), 8'd30);

    // other link, and a neighbour at the deadline and one bin past it
    send_hit(3, at(5, 10, 4), pixel_of(100, 101), 8'd7);
    send_hit(3, at(5, 12, 0), pixel_of(20, 20), 8'd40);
    send_hit(3, at(5, 14, 0), pixel_of(20, 21), 8'd41);
    send_hit(3, at(5, 14, 1), pixel_of(20, 22), 8'd1);

    // shown pixel, tie and oldest match
    send_hit(4, at(5, 10, 5), pixel_of(60, 60), 8'd50);
    send_hit(4, at(5, 10, 6), pixel_of(60, 61), 8'd30);
    send_hit(4, at(5, 10, 7), pixel_of(60, 62), 8'd9);
    send_hit(4, at(5, 10, 8), pixel_of(70, 70), 8'd20);
    send_hit(4, at(5, 10, 9), pixel_of(70, 71), 8'd20);
    send_hit(4, at(5, 10, 10), pixel_of(71, 72), 8'd90);
    send_hit(4, at(5, 10, 11), pixel_of(80, 80), 8'd15);
    send_hit(4, at(5, 10, 12), pixel_of(80, 82), 8'd15);
    send_hit(4, at(5, 10, 13), pixel_of(80, 81), 8'd10);

    // saturating sum of a 3x3 cluster in a class 7 bucket
    send_hit(5, at(5, 13, 0), pixel_of(150, 150), 8'd255);
    for (int row = -1; row <= 1; row++) begin
      for (int column = -1; column <= 1; column++) begin
        if (row != 0 || column != 0) begin
          send_hit(5, at(5, 13, 1 + (row + 1) * 3 + (column + 1)), pixel_of(150 + row, 150 + column), 8'd255);
        end
      end
    end

    // bunch window edges and a disabled gate class
    send_hit(1, at(5, 30, 5), pixel_of(5, 5), 8'd1);
    send_hit(1, at(5, 31, 7), pixel_of(6, 6), 8'd2);
    send_hit(1, at(5, 31, 8), pixel_of(7, 7), 8'd3);
    send_hit(1, at(5, 31, 20), pixel_of(9, 9), 8'd4);
    send_hit(1, at(5, 31, 21), pixel_of(11, 11), 8'd5);
    send_hit(1, at(5, 35, 3), pixel_of(13, 13), 8'd6);
    close_links(at(5, 40, 0));
    wait_output("[R14] window rules");
    check_chip_counters("[R14] window rules");
    check_link_counters(2, "[R14] window rules");
    progress("[R14] event time of the first hit, neighbour rules and bunch window ok");

    // [R1] a dense bunch of 84 non-neighbour hits inside the coincidence time
    write_setting(REG_COINC_TIME, 200);
    for (int index = 0; index < 14; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        send_hit(link, at(5, 41, 2 * index + link % 2), pixel_of(8 + 4 * index, 8 + 4 * link), 8'(index + 1));
      end
    end
    send_hit(0, at(5, 41, 31), pixel_of(9, 8), 8'd99);
    close_links(at(5, 60, 0));
    wait_output("[R1] dense bunch");
    check_chip_counters("[R1] dense bunch");
    progress($sformatf("[R1] dense bunch: %0d forced releases, output kept flowing", model.chip[CC_WINDOW_FORCED]));

    // [R7] neighbours across the orbit boundary at 992 buckets
    write_setting(REG_HARMONIC, 992);
    write_setting(REG_COINC_TIME, 16);
    write_bucket(990, 0, 31, 0);
    write_bucket(991, 0, 31, 0);
    write_bucket(0, 0, 31, 0);
    write_bucket(1, 0, 31, 0);
    write_bucket(2, 0, 31, 0);
    write_bucket(5, 0, 31, 0);
    write_bucket(6, 0, 31, 0);
    open_run(6'h3F, at(7, 0, 0));
    wait_present(6'h3F);
    release_hold();
    send_hit(0, at(7, 991, 30), pixel_of(30, 30), 8'd5);
    send_hit(0, at(8, 0, 2), pixel_of(30, 31), 8'd6);
    send_hit(1, at(7, 991, 20), pixel_of(40, 40), 8'd5);
    send_hit(1, at(8, 0, 4), pixel_of(40, 41), 8'd6);
    send_hit(2, at(7, 990, 31), pixel_of(50, 50), 8'd5);
    send_hit(2, at(8, 1, 0), pixel_of(50, 51), 8'd6);
    send_hit(3, at(7, 991, 31), pixel_of(60, 60), 8'd9);
    send_hit(3, at(8, 0, 15), pixel_of(60, 61), 8'd6);
    send_hit(4, at(7, 991, 31), pixel_of(70, 70), 8'd9);
    send_hit(4, at(8, 0, 16), pixel_of(70, 71), 8'd6);
    close_links(at(8, 500, 0));
    wait_output("[R7] orbit boundary");
    check_chip_counters("[R7] orbit boundary");
    progress("[R7] neighbours across the orbit boundary at harmonic 992 ok");

    // [R3] clear the enables with entries in the window: all must leave
    for (int link = 0; link < LINKS; link++) begin
      send_hit(link, at(9, 0, 10), pixel_of(20 + link, 40), 8'(30 + link));
    end
    close_links(at(9, 0, 12));
    wait_links_sent();
    #2000;
    if (seen_words.size() > 0 || model.window_size() != LINKS) begin
      fail($sformatf("[R3] %0d words sent beyond the prediction with %0d entries held", seen_words.size(),
                     model.window_size()));
    end
    write_control(6'h00, 1'b0, 1'b0);
    wait_output("[R3] flush with no link present");
    progress("[R3] entries held with no link present were flushed");

    // [R3] a new run over 256 orbits later
    open_run(6'h3F, at(312, 0, 0));
    wait_present(6'h3F);
    release_hold();
    for (int link = 0; link < LINKS; link++) begin
      send_hit(link, at(312, 5, 3 + link), pixel_of(90, 90 + 2 * link), 8'd40);
      send_hit(link, at(312, 5, 9 + link), pixel_of(91, 90 + 2 * link), 8'd41);
    end
    close_links(at(312, 5, 20));
    wait_output("[R3] run 300 orbits later");
    progress("[R3] new run 300 orbits later ok");

    // arm empties the window without output
    for (int link = 0; link < LINKS; link++) begin
      send_hit(link, at(312, 6, 1 + link), pixel_of(120, 20 + 3 * link), 8'd7);
    end
    close_links(at(312, 6, 8));
    wait_links_sent();
    #2000;
    write_control(6'h3F, 1'b0, 1'b1);
    for (int link = 0; link < LINKS; link++) begin
      model.lock(link);
    end
    #500;
    for (int link = 0; link < LINKS; link++) begin
      send_marker(link, at(312, 6, 8));
      send_hit(link, at(312, 6, 10 + link), pixel_of(130, 20 + 3 * link), 8'd9);
    end
    close_links(at(312, 7, 0));
    wait_output("arm clears the window");
    progress("run arm emptied the window without output");

    // [S2] with no link present the high mark lapses: links that come back
    // without an arm join with times before the last output
    write_control(6'h00, 1'b0, 1'b0);
    #1000;
    order_valid = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      set_idle_time(link, at(312, 1, 0));
    end
    write_control(6'h3F, 1'b1, 1'b0);
    #300;
    for (int link = 0; link < LINKS; link++) begin
      relock(link, at(312, 1, 0));
      send_marker(link, at(312, 2, 0));
      set_idle_time(link, at(312, 2, 0));
    end
    wait_links_sent();
    wait_present(6'h3F);
    release_hold();
    for (int link = 0; link < LINKS; link++) begin
      send_hit(link, at(312, 2, 4 + link), pixel_of(140, 10 + 3 * link), 8'd11);
    end
    close_links(at(312, 3, 0));
    wait_output("[S2] join after the high mark lapsed");
    check_chip_counters("[S2] join after the high mark lapsed");
    for (int link = 0; link < LINKS; link++) begin
      check_link_counters(link, "[S2] join after the high mark lapsed");
    end
    progress("[S2] links joined with earlier times after no link was present");

    // [R8] Releases by different inputs that meet at the port. With the
    // merge held, each link buffers one hit and a marker, so the window
    // takes them on consecutive cycles. Link 2's hit releases link 0's
    // entry, which goes out after an orbit word, and link 3's hit releases
    // link 1's entry the cycle after. Link 4's hit releases both of those,
    // and the markers release links 4 and 5 in orbit 314, which goes out
    // after an orbit word while the port still sends orbit 313.
    write_control(6'h3F, 1'b1, 1'b0);
    send_hit(0, at(313, 5, 0), pixel_of(150, 10), 8'd21);
    send_hit(1, at(313, 5, 2), pixel_of(150, 20), 8'd22);
    send_hit(2, at(313, 5, 17), pixel_of(150, 30), 8'd23);
    send_hit(3, at(313, 5, 19), pixel_of(150, 40), 8'd24);
    send_hit(4, at(314, 5, 0), pixel_of(150, 50), 8'd25);
    send_hit(5, at(314, 5, 1), pixel_of(150, 60), 8'd26);
    close_links(at(314, 9, 0));
    wait_links_sent();
    log_frames = 1'b1;
    frame_log.delete();
    release_hold();
    model.merge_until(at(314, 9, 1));
    wait_output("[R8] releases by different inputs");
    log_frames = 1'b0;
    check_chip_counters("[R8] releases by different inputs");

    // The six releases come within six cycles and the eight frames take
    // sixteen, so the port must send them back to back.
    if (frame_log.size() != 8) begin
      fail($sformatf("[R8] releases by different inputs: %0d frames, expected 8", frame_log.size()));
    end else begin
      for (int frame = 1; frame < 8; frame++) begin
        if (frame_log[frame] - frame_log[frame - 1] > 2.5 * clk_period) begin
          fail($sformatf("[R8] releases by different inputs: idle of %0.0f cycles before frame %0d",
                         (frame_log[frame] - frame_log[frame - 1]) / clk_period - 2.0, frame));
        end
      end
      if (frame_log[7] - frame_log[0] < 14.5 * clk_period) begin
        progress("[R8] events released by different inputs and orbit words met at the port without an idle cycle");
      end
    end
  endtask

  //--------------------------------------------------------------------
  // merge order

  localparam int OVERFLOW_HITS = 1064;

  task automatic test_merge();
    int          frames;
    int          orbit_number;
    logic [31:0] overflow;
    logic [10:0] addresses [$];
    logic [31:0] values [$];

    watchdog(600000.0);
    ring_period = 25.0;
    chip_reset(500.0);
    write_setting(REG_HARMONIC, 1024);
    write_setting(REG_COINC_TIME, 16);
    write_setting(REG_GATE_ENABLE, 32'hFF);
    write_bucket(100, 0, 31, 0);
    write_bucket(600, 0, 31, 1);
    write_bucket(200, 0, 31, 2);
    write_bucket(202, 0, 31, 2);

    // [R6] every link starts with records from before the start orbit,
    // more of them on the links with the longer front-end latency
    open_run(6'h3F, at(20, 0, 0), 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < 6 - link; index++) begin
        send_hit(link, at(18 + index / 3, 100 + 100 * (index % 3), 3 + link), random_pixel(), 8'd3);
      end
      send_marker(link, at(19, 900, link));
    end

    // [R2] link 0 sends only hits for 290 orbits while the others send
    // markers and a few hits; [S1] the start filter must stay open
    frames = 220;
    for (int index = 0; index < frames; index++) begin
      orbit_number = 20 + (13 * index) / 10;
      send_hit(0, at(orbit_number, (index % 2) ? 600 : 100, 1 + index % 29), random_pixel(),
               8'(1 + $urandom_range(254)));
      for (int link = 1; link < LINKS; link++) begin
        if ($urandom_range(99) < 15) begin
          send_hit(link, at(orbit_number, 600, 3 + link), random_pixel(), 8'(1 + $urandom_range(254)));
        end else begin
          send_marker(link, at(orbit_number, 300, 5 + link));
        end
      end
    end
    wait_present(6'h3F);
    release_hold();
    close_links(at(310, 0, 0));
    wait_links_sent();
    wait_output("[R2] link 0 without markers");
    check_chip_counters("[R2] link 0 without markers");
    for (int link = 0; link < LINKS; link++) begin
      check_link_counters(link, "[R6] start orbit");
    end
    progress("[R6] records before the start orbit dropped on every link, the first output orbit is the start orbit");
    progress("[R2] one link without markers over 290 orbits kept the output in order");
    progress("[S1] start filter stayed open 290 orbits past the start orbit");

    // [R15] a marker, then records still in flight on link 0, against a
    // record of link 1 between them, with link 1 from 6 frames ahead to
    // 6 frames behind
    for (int phase = 0; phase < 13; phase++) begin
      orbit_number = 311 + phase;
      for (int index = 0; index < 12 - phase; index++) begin
        send_marker(0, at(orbit_number, 199, 0));
      end
      send_marker(0, at(orbit_number, 200, 4));
      send_hit(0, at(orbit_number, 200, 12), pixel_of(40, 40), 8'd12);
      send_hit(0, at(orbit_number, 202, 0), pixel_of(42, 42), 8'd13);
      for (int index = 0; index < phase; index++) begin
        send_marker(1, at(orbit_number, 199, 1));
      end
      send_hit(1, at(orbit_number, 200, 20), pixel_of(41, 41), 8'd14);
      send_marker(1, at(orbit_number, 203, 0));
      for (int link = 2; link < LINKS; link++) begin
        send_marker(link, at(orbit_number, 204, 0));
      end
      wait_links_sent();
    end
    close_links(at(330, 0, 0));
    wait_links_sent();
    wait_output("[R15] held marker trace");
    progress("[R15] record order across a held marker and reads in flight ok at 13 phases");

    // [R16] one link holds the whole backlog
    open_run(6'h04, at(360, 0, 0));
    for (int index = 0; index < 250; index++) begin
      send_hit(2, at(360 + index / 2, (index % 2) ? 600 : 100, (7 * index) % 32), random_pixel(),
               8'(1 + $urandom_range(254)));
    end
    wait_present(6'h04);
    wait_link(2);
    release_hold();
    close_links(at(490, 0, 0));
    wait_links_sent();
    wait_output("[R16] one link backlog");
    check_chip_counters("[R16] one link backlog");
    addresses = '{REG_BACKLOG_RECORDS, REG_BACKLOG_CYCLES};
    ring_read(addresses, values);
    if (values[1] < 150 || values[0] < values[1]) begin
      fail($sformatf("[R16] one link backlog: %0d records in %0d backlog cycles", values[0], values[1]));
    end else begin
      progress($sformatf("[R16] one link delivered %0d records in %0d backlog cycles", values[0], values[1]));
    end

    // [R15] new records of link 1 arrive while its buffer drains, so that at
    // some phase one arrives while the last SRAM record is still being read;
    // it must stay behind that record
    open_run(6'h02, at(500, 0, 0));
    wait_present(6'h02);
    for (int round = 0; round < 13; round++) begin
      write_control(6'h02, 1'b1, 1'b0);
      for (int index = 0; index < 12; index++) begin
        send_hit(1, at(501 + 20 * round + index / 2, (index % 2) ? 600 : 100, round), pixel_of(10 + 3 * index, 20 + round), 8'(index + 1));
      end
      set_idle_time(1, at(501 + 20 * round + 5, 600, round));
      wait_link(1);
      for (int index = 12; index < 36; index++) begin
        send_hit(1, at(501 + 20 * round + index / 2, (index % 2) ? 600 : 100, round), pixel_of(10 + 3 * index, 20 + round), 8'(index + 1));
      end
      set_idle_time(1, at(501 + 20 * round + 17, 600, round));
      #(10.0 * round);
      release_hold();
      wait_link(1);
    end
    close_links(at(770, 0, 0));
    wait_links_sent();
    wait_output("[R15] arrivals during a drain");
    check_link_counters(1, "[R15] arrivals during a drain");
    progress("[R15] records arriving during a drain stayed in order at 13 phases");

    // A full buffer drops the newest records. The head storage beside the
    // SRAM holds 4 to 16 more, so the drop count is read back first and
    // the model drops as many.
    open_run(6'h04, at(8, 0, 0));
    for (int index = 0; index < OVERFLOW_HITS; index++) begin
      send_hit(2, at(8 + index / 8, (index % 8 < 4) ? 100 : 600, 1 + 8 * (index % 4)), random_pixel(),
               8'(1 + $urandom_range(254)));
    end
    set_idle_time(2, at(8 + (OVERFLOW_HITS - 1) / 8, 600, 25));
    wait_present(6'h04);
    wait_link(2);
    if (busy !== 1'b1) begin
      fail("busy low with a full buffer and the threshold at 768");
    end
    ring_read_one(REG_LINK_COUNTERS + 11'(8 * 2 + LC_OVERFLOW), overflow);
    if (overflow < OVERFLOW_HITS - 1024 - 16 || overflow > OVERFLOW_HITS - 1024 - 4) begin
      fail($sformatf("%0d of %0d records dropped by a full buffer, expected %0d to %0d", overflow, OVERFLOW_HITS,
                     OVERFLOW_HITS - 1024 - 16, OVERFLOW_HITS - 1024 - 4));
    end
    model.drop_newest(2, overflow);
    release_hold();
    close_links(at(8 + OVERFLOW_HITS / 8 + 1, 0, 0));
    wait_output("buffer overflow");
    check_chip_counters("buffer overflow");
    check_link_counters(2, "buffer overflow");
    progress($sformatf("a full buffer dropped the newest %0d records and kept %0d in order", overflow,
                       OVERFLOW_HITS - overflow));
  endtask

  //--------------------------------------------------------------------
  // link loss and return

  task automatic test_links();
    int slot;
    int behind;
    longint tie;
    int now;
    logic [31:0] status;

    watchdog(900000.0);
    ring_period = 25.0;
    chip_reset(500.0);
    setup_slots(16);
    start_slots(6'h3F, 4);
    #6000;

    // order check on link 3: an earlier hit and marker are dropped, an
    // equal time passes
    engine_on[3] = 1'b0;
    slot = engine_slot[3];
    send_hit(3, slot_linear(slot, 3), pixel_of(210, 10), 8'd1);
    send_hit(3, slot_linear(slot - 1, 3), pixel_of(210, 20), 8'd2);
    send_hit(3, slot_linear(slot, 3), pixel_of(210, 30), 8'd3);
    send_marker(3, slot_linear(slot - 2, 3));
    send_hit(3, slot_linear(slot + 1, 3), pixel_of(210, 40), 8'd4);
    set_idle_time(3, slot_linear(slot + 1, 3));
    engine_slot[3] = slot + 2;
    engine_on[3]   = 1'b1;
    #4000;
    quiet(engine_front() + 1);
    wait_output("order check");
    check_chip_counters("order check");
    check_link_counters(3, "order check");
    progress("order errors dropped and counted, equal times passed");

    // [S4] link 3 unlocks with records buffered under merge_hold, and a
    // disable empties link 4's buffer at once
    slot = engine_front() + 2;
    write_control(6'h3F, 1'b1, 1'b0);
    resume(slot, 6'h3F);
    #3000;
    engine_on[3] = 1'b0;
    engine_on[4] = 1'b0;
    for (int index = 0; index < 4; index++) begin
      send_bad(3, 4'h0 + 4'(3 * index), 48'hA5A5_0000_0000 | 48'(index));
    end
    send_gap(3, 13 * 40);
    wait_link(4);
    write_control(6'h2F, 1'b1, 1'b0, 1'b1);
    #1000;
    release_hold();
    #3000;
    read_status(status);
    if (status[13:8] != 6'h27) begin
      fail($sformatf("[S4] links present %06b after link 3 drained, expected 100111", status[13:8]));
    end
    progress("[S4] link 3 drained its records after unlock, link 4's buffer was emptied by disable");

    // [R5] link 4 enabled again and link 3 relocking, each with a backlog
    // of old records (late drops) before it catches up
    write_control(6'h3F, 1'b0, 1'b0);
    #300;
    return_link(4, 3);
    wait_link(3);
    return_link(3, 3);
    #6000;
    quiet(engine_front() + 40);
    wait_output("[R5] returning links");
    check_chip_counters("[R5] returning links");
    check_link_counters(3, "[R5] returning links");
    check_link_counters(4, "[R5] returning links");
    progress("[R5] returning links dropped their old records as late and joined in order");

    // [R4] link 5's clock stops in mid-frame, twice, two link cycles apart
    // in phase so that the divided toggle stops once at each level
    for (int stop = 0; stop < 2; stop++) begin
      slot = engine_front() + 41;
      resume(slot, 6'h3F);
      #3000;
      engine_on[5] = 1'b0;
      slot = engine_slot[5];
      for (int index = 0; index < 3; index++) begin
        send_marker(5, slot_linear(slot + index, 5), 1'b1);
      end
      set_idle_time(5, slot_linear(slot + 2, 5));
      wait_link(5);
      #(50.0 + 20.0 * stop);
      link_clock_stopped[5] = 1'b1;
      model.clock_lost(5);
      #4000;
      read_status(status);
      if (status[5] || status[13]) begin
        fail($sformatf("[R4] link 5 still locked or present with its clock stopped, status %08h", status));
      end
      link_clock_stopped[5] = 1'b0;
      #300;
      return_link(5, 2);
      #6000;
      quiet(engine_front() + 40);
      wait_output("[R4] stopped link clock");
      check_chip_counters("[R4] stopped link clock");
      check_link_counters(5, "[R4] stopped link clock");
      progress("[R4] a stopped link clock was declared lost, the other links kept flowing, the link returned");
    end

    // [R4] link 5 disabled and enabled again while its clock is stopped,
    // just after two frame errors. The disable must reset the link domain at
    // once, so that the core side finds the link FIFO empty and counts
    // neither error again.
    slot = engine_front() + 41;
    resume(slot, 6'h3F);
    #3000;
    engine_on[5] = 1'b0;
    send_bad(5, 4'h3);
    send_bad(5, 4'hC);
    while (queued(5) > 0) begin
      #10;
    end
    #200;
    link_clock_stopped[5] = 1'b1;
    model.clock_lost(5);
    #4000;
    write_control(enables & ~6'h20, 1'b0, 1'b0);
    #300;
    write_control(enables | 6'h20, 1'b0, 1'b0);
    model.clock_lost(5);
    #2000;
    read_status(status);
    if (status[5] || status[13]) begin
      fail($sformatf("[R4] link 5 locked or present after its enable with the clock stopped, status %08h", status));
    end
    check_link_counters(5, "[R4] link 5 enabled with its clock stopped");
    link_clock_stopped[5] = 1'b0;
    #300;
    return_link(5, 2);
    #6000;
    quiet(engine_front() + 40);
    wait_output("[R4] link 5 enabled with its clock stopped");
    check_chip_counters("[R4] link 5 enabled with its clock stopped");
    check_link_counters(5, "[R4] link 5 enabled with its clock stopped");
    progress("[R4] link 5 disabled and enabled with its clock stopped, no frame error counted twice");

    // [R4] the same on link 4, after two frame errors that it counts
    // without unlocking. The clock stops twice, two link cycles apart in the
    // phase of the monitor's divide-by-4 toggle, so that the toggle freezes
    // once high and once low.
    for (int stop = 0; stop < 2; stop++) begin
      slot = engine_front() + 41;
      resume(slot, 6'h3F);
      #3000;
      engine_on[4] = 1'b0;
      if (stop == 0) begin
        send_bad(4, 4'h0);
        send_bad(4, 4'hF);
      end
      slot = engine_slot[4];
      for (int index = 0; index < 3; index++) begin
        send_marker(4, slot_linear(slot + index, 4), 1'b1);
      end
      set_idle_time(4, slot_linear(slot + 2, 4));
      wait_link(4);
      #50;
      @(posedge link_clk[4]);
      while (link4_edges % 4 != 2 * stop) begin
        @(posedge link_clk[4]);
      end
      link_clock_stopped[4] = 1'b1;
      model.clock_lost(4);
      #4000;
      read_status(status);
      if (status[4] || status[12]) begin
        fail($sformatf("[R4] link 4 still locked or present with its clock stopped, status %08h", status));
      end
      link_clock_stopped[4] = 1'b0;
      #300;
      return_link(4, 2);
      #6000;
      quiet(engine_front() + 40);
      wait_output("[R4] stopped link 4 clock");
      check_chip_counters("[R4] stopped link 4 clock");
      check_link_counters(4, "[R4] stopped link 4 clock");
      progress($sformatf("[R4] link 4 lost its clock at toggle phase %0d and returned", 2 * stop));
    end

    // [S3] a returning link's record at exactly the time of the high mark:
    // with the other links idle, one link alone holds the earliest bound and
    // the root's marker sets the high mark to its key. Link 3's record is
    // late against link 5's key and joins after link 2's. In the third round
    // node n1 last took link 2's hit two bins before the root's marker, so
    // the high mark must pick the marker, and link 3's record between the
    // two is late.
    for (int round = 0; round < 3; round++) begin
      slot = engine_front() + 41;
      resume(slot, 6'h3F);
      #2000;
      engine_on[3] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        send_bad(3, 4'h0);
      end
      send_gap(3, 12);
      wait_unlocked_drain(3);
      slot = engine_front() + 1;
      tie  = slot_linear(slot, LINKS);
      for (int link = 0; link < LINKS; link++) begin
        engine_on[link] = 1'b0;
      end
      if (round == 2) begin
        send_hit(2, tie - 2, pixel_of(230, 230), 8'd21);
      end
      for (int link = 0; link < LINKS; link++) begin
        if (link != 3) begin
          send_marker(link, (link == ((round == 1) ? 2 : 5)) ? tie : tie + 1);
          set_idle_time(link, (link == ((round == 1) ? 2 : 5)) ? tie : tie + 1);
        end
      end
      model.join_after[3] = (round == 1) ? tie : tie + 1;
      behind = slot - 40;
      while (imitates_header(to_time(slot_linear(behind, 3), harmonic))) begin
        behind--;
      end
      relock(3, slot_linear(behind, 3));
      send_hit(3, (round == 2) ? tie - 1 : tie, pixel_of(240, 240 - round), 8'd33);
      send_marker(3, tie + 2);
      set_idle_time(3, tie + 2);
      wait_links_sent();
      quiet(slot + 1);
      wait_output("[S3] join at the high mark's time");
      check_link_counters(3, "[S3] join at the high mark's time");
      if (round == 0) begin
        progress("[S3] a record at the high mark's time was late against link 5's key");
      end else if (round == 1) begin
        progress("[S3] a record at the high mark's time joined after link 2's key");
      end else begin
        progress("[S3] a record between the last taken hit and the root's later marker was late");
      end
    end

    // link enable low for the shortest time the ring allows, link 1 alone
    // and then links 2 and 4 together
    pulse_enables(6'h02);
    pulse_enables(6'h14);
    progress("link enables pulsed low for 108 ns, alone and together, in mid-traffic");

    // Stop the core clock while the links run. Every link FIFO fills with
    // idle markers, and what link 3 sends after that finds its FIFO full and
    // is lost without a count, so the model is not told of it. The oldest
    // entries must stay, and link 3's later idle markers must not overtake
    // them (they would count as order errors).
    slot = engine_front() + 41;
    resume(slot, 6'h3F);
    #2000;
    quiet(engine_front() + 1);
    wait_output("core clock stop");
    slot = engine_front() + 4;
    core_clock_stopped = 1'b1;
    #1500;
    for (int index = 0; index < 4; index++) begin
      queue_frame(3, hit_frame(random_pixel(), to_time(slot_linear(slot + index, 3), harmonic), 8'd5),
                  slot_linear(slot + index, 3));
    end
    set_idle_time(3, slot_linear(slot + 8, 3));
    wait_link(3);
    #1000;
    core_clock_stopped = 1'b0;
    progress("core clock stopped for 3 us while the links ran, link 3's hits sent into its full FIFO");
    #1000;
    resume(slot + 12, 6'h3F);
    #4000;
    quiet(engine_front() + 40);
    wait_output("core clock stop");
    check_chip_counters("core clock stop");
    check_link_counters(3, "core clock stop");
    progress("entries that found a full link FIFO were lost, and the oldest stayed in order");

    // [S3] returns whose first record races the merge: the record may
    // join or be late, so only order and counts are judged for it
    slot = engine_front() + 41;
    resume(slot, 6'h3F);
    #2000;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int race;
      engine_on[2] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        send_bad(2, 4'hF);
      end
      send_gap(2, 12);
      wait_unlocked_drain(2);
      now = engine_now();
      model.join_after[2] = slot_linear(now + 8, 0);
      slot = now - 30;
      while (imitates_header(to_time(slot_linear(slot, 2), harmonic))) begin
        slot--;
      end
      relock(2, slot_linear(slot, 2));
      race = now + 14 + attempt % 5 - 2;
      if (race % 4 == 0) begin
        race++;
      end
      send_hit(2, slot_linear(race, 2), pixel_of(250, 100 + 3 * attempt), 8'd77, 1'b1);
      send_marker(2, slot_linear(now + 30, 2));
      set_idle_time(2, slot_linear(now + 30, 2));
      engine_slot[2] = now + 31;
      engine_on[2]   = 1'b1;
      #3000;
    end
    quiet(engine_front() + 40);
    wait_output("[S3] racing joins");
    check_chip_counters("[S3] racing joins");
    check_link_counters(2, "[S3] racing joins");
    progress("[S3] joins racing the merge kept the output sorted and the counts whole");
  endtask

  // Pulse link enables low for 45 cycles of a 2.4 ns ring clock.
  task automatic pulse_enables(logic [5:0] mask);
    int slot;
    slot = engine_front() + 41;
    resume(slot, 6'h3F);
    #2000;
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        engine_on[link] = 1'b0;
        slot = engine_slot[link];
        for (int index = 0; index < 8; index++) begin
          send_marker(link, slot_linear(slot + index, link));
        end
        set_idle_time(link, slot_linear(slot + 7, link));
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        wait_link(link);
      end
    end
    ring_period = 2.4;
    #100;
    write_control(enables & ~mask, 1'b0, 1'b0);
    write_control(enables | mask, 1'b0, 1'b0);
    ring_period = 25.0;
    #300;
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        return_link(link, 1);
      end
    end
    #6000;
    quiet(engine_front() + 40);
    wait_output("link enable pulse");
    check_chip_counters("link enable pulse");
    for (int link = 0; link < LINKS; link++) begin
      if (mask[link]) begin
        check_link_counters(link, "link enable pulse");
      end
    end
  endtask

  //--------------------------------------------------------------------
  // deframer lock

  // Fine bins whose nibbles are no header code, so that orbit 336 at bucket 3
  // imitates a header only in the orbit nibble
  int imitating_fine [16] = '{1, 2, 3, 4, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 18};

  task automatic test_deframer();
    int imitate;
    int settle_orbit;
    frame_t imitating;
    int failures;
    logic [31:0] status;

    watchdog(600000.0);
    ring_period = 25.0;
    chip_reset(500.0);
    write_setting(REG_HARMONIC, 1024);
    write_setting(REG_COINC_TIME, 16);
    write_setting(REG_GATE_ENABLE, 32'hFF);
    write_bucket(3, 0, 31, 0);

    // [R13] an idle-only stream locks
    open_run(6'h01, at(2, 0, 0));
    wait_present(6'h01);
    release_hold();
    send_hit(0, at(2, 3, 4), pixel_of(1, 1), 8'd1);
    close_links(at(2, 5, 0));
    wait_output("[R13] idle-only lock");
    progress("[R13] link locked on idle markers alone");

    // [R13] [S5] hunts that start at each of the 13 positions while the
    // orbit nibbles carry header codes (orbit 330 = A,5 and 180 = 5,A);
    // every position sees them for 9 frames, then the orbit moves on
    for (int hunt = 0; hunt < 26; hunt++) begin
      imitate      = (hunt < 13) ? 330 : 180;
      settle_orbit = (hunt < 13) ? 352 : 192;
      wait_links_sent();
      wait_output("[R13] hunt");
      order_valid = 1'b0;
      for (int index = 0; index < 4; index++) begin
        send_bad(0, (index % 2) ? 4'hF : 4'h0, {16'h1234, 24'(at(settle_orbit, 3, 0)), 8'h55});
      end
      send_gap(0, 26 + hunt % 13);
      for (int index = 0; index < 9; index++) begin
        send_marker(0, at(imitate, 3, 2 + index));
      end
      send_marker(0, at(settle_orbit, 3, 0));
      relock(0, at(settle_orbit, 3, 1), 6);
      send_marker(0, at(settle_orbit, 3, 2));
      send_hit(0, at(settle_orbit, 3, 4), pixel_of(10 + hunt, 10), 8'(hunt + 1));
      send_hit(0, at(settle_orbit, 3, 20), pixel_of(30, 30 + hunt), 8'(hunt + 2));
      send_marker(0, at(settle_orbit, 5, 0));
      set_idle_time(0, at(settle_orbit, 5, 0));
      model.merge_until(at(settle_orbit, 5, 1));
    end
    wait_links_sent();
    wait_output("[R13] hunts");
    check_link_counters(0, "[R13] hunts");
    progress("[R13] [S5] 26 hunts at 13 positions with header codes in the orbit nibbles locked on the header");

    // fewer than four bad headers keep the lock
    for (int index = 0; index < 3; index++) begin
      send_bad(0, 4'h3);
    end
    send_hit(0, at(353, 3, 4), pixel_of(50, 50), 8'd9);
    send_marker(0, at(353, 9, 0));
    set_idle_time(0, at(353, 9, 0));
    model.merge_until(at(353, 9, 1));
    wait_links_sent();
    wait_output("three bad headers");
    check_link_counters(0, "three bad headers");
    read_status(status);
    if (status[0] != 1'b1) begin
      fail($sformatf("link 0 lost lock after three bad headers, status %08h", status));
    end
    progress("three bad headers counted without losing lock");

    // [R13] A header error in each of the 10 rounds of the decision while
    // the orbit nibble of 16 records imitates a header (orbit 336). The frame
    // lock rule gives the lock 4 rounds after the last imitating record, so
    // the fifth frame after it is the first that must be delivered.
    settle_orbit = 353;
    for (int offset = 0; offset < 10; offset++) begin
      do begin
        settle_orbit++;
      end while (imitates_header(to_time(at(settle_orbit, 3, 1), harmonic)));
      for (int index = 0; index < 4; index++) begin
        send_bad(0, 4'h3, {16'h1234, 24'(at(settle_orbit - 1, 3, 0)), 8'h11});
      end
      send_gap(0, (5 * offset) % 13);
      for (int index = 0; index < 16; index++) begin
        imitating = hit_frame(pixel_of(8'h12, 8'h34), to_time(at(336, 3, imitating_fine[index]), harmonic), 8'h11);
        if (index == offset) begin
          send_bad(0, 4'h0, imitating.payload);
        end else begin
          send_hit(0, at(336, 3, imitating_fine[index]), imitating.payload[47:32], imitating.payload[7:0]);
        end
      end
      relock(0, at(settle_orbit, 3, 1), 5);
      send_hit(0, at(settle_orbit, 3, 2), pixel_of(40 + offset, 20), 8'(offset + 1));
      send_hit(0, at(settle_orbit, 3, 6), pixel_of(60, 20 + offset), 8'(offset + 2));
      send_marker(0, at(settle_orbit, 5, 0));
      set_idle_time(0, at(settle_orbit, 5, 0));
      model.merge_until(at(settle_orbit, 5, 1));
      wait_links_sent();
      failures = errors;
      wait_output($sformatf("[R13] header error in imitating record %0d", offset));
      if (errors == failures) begin
        progress($sformatf("[R13] header error in imitating record %0d: locked on the header in time", offset));
      end
    end
    check_link_counters(0, "[R13] header errors");
    progress("[R13] a header error in each of 10 rounds under an imitating orbit nibble, each hunt locked on the header in time");
  endtask

  //--------------------------------------------------------------------
  // configuration ring

  typedef struct {
    bit          write;
    logic [10:0] address;
    logic [31:0] data;
    logic [31:0] expect_data;
  } ring_op_t;

  // Run frames back to back; each returned frame is checked against the
  // latest read executed two loads before.
  task automatic ring_sequence(ring_op_t ops [$], string label);
    logic [43:0] returned;
    int          last_read [$];
    int          latest;
    latest = -1;
    for (int index = 0; index < ops.size() + 2; index++) begin
      if (index < ops.size()) begin
        ring_transfer(ops[index].write, ops[index].address, ops[index].data, returned);
      end else begin
        ring_transfer(1'b0, 11'h7FF, 32'h0, returned);
      end
      if (index >= 2 && latest >= 0) begin
        if (returned !== {1'b0, ops[latest].address, ops[latest].expect_data}) begin
          fail($sformatf("%s: frame %0d returned %011h, expected %011h", label, index, returned,
                         {1'b0, ops[latest].address, ops[latest].expect_data}));
        end
      end
      if (index >= 1 && index - 1 < ops.size() && !ops[index - 1].write) begin
        latest = index - 1;
      end
    end
  endtask

  function automatic ring_op_t op(bit write, logic [10:0] address, logic [31:0] data, logic [31:0] expect_data);
    ring_op_t result;
    result.write       = write;
    result.address     = address;
    result.data        = data;
    result.expect_data = expect_data;
    return result;
  endfunction

  // release rst_n just after a falling ring edge and drive the first bit
  task automatic reset_to_ring_edge(int idle_edges);
    rst_n = 1'b0;
    #500;
    @(negedge ring_clk);
    #1;
    rst_n = 1'b1;
    repeat (idle_edges) @(negedge ring_clk);
    u_ring.free_at = $realtime;
  endtask

  task automatic test_ring();
    ring_op_t    ops [$];
    logic [43:0] returned;
    logic [31:0] status;

    watchdog(600000.0);
    ring_period = 25.0;
    chip_reset(500.0);

    // ORBIT_COUNT counts 20 ns pulses of the orbit pin
    for (int pulse = 0; pulse < 37; pulse++) begin
      #(77.0 + 3.1 * pulse);
      orbit = 1'b1;
      #20;
      orbit = 1'b0;
    end
    #200;

    // reset values, unmapped and read-only addresses
    ops.delete();
    ops.push_back(op(0, REG_CONTROL, 0, 32'h0));
    ops.push_back(op(0, REG_START_ORBIT, 0, 32'h0));
    ops.push_back(op(0, REG_COINC_TIME, 0, 32'd16));
    ops.push_back(op(0, REG_HARMONIC, 0, 32'd1024));
    ops.push_back(op(0, REG_GATE_ENABLE, 0, 32'hFF));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'd768));
    ops.push_back(op(0, REG_STATUS, 0, 32'h0));
    ops.push_back(op(0, REG_ORBIT_COUNT, 0, 32'd37));
    ops.push_back(op(1, REG_ORBIT_COUNT, 32'h55, 32'h0));
    ops.push_back(op(1, REG_STATUS, 32'hFFFF_FFFF, 32'h0));
    ops.push_back(op(1, REG_OUT_FRAMES, 32'h1234, 32'h0));
    ops.push_back(op(1, REG_LINK_COUNTERS + 11'd9, 32'h77, 32'h0));
    ops.push_back(op(0, REG_ORBIT_COUNT, 0, 32'd37));
    ops.push_back(op(0, REG_STATUS, 0, 32'h0));
    ops.push_back(op(0, REG_OUT_FRAMES, 0, 32'h0));
    ops.push_back(op(0, REG_LINK_COUNTERS + 11'd9, 0, 32'h0));
    ops.push_back(op(0, REG_LINK_COUNTERS + 11'd47, 0, 32'h0));
    ops.push_back(op(0, 11'h406, 0, 32'h0));
    ops.push_back(op(0, 11'h413, 0, 32'h0));
    ops.push_back(op(0, 11'h450, 0, 32'h0));
    ops.push_back(op(0, 11'h7FF, 0, 32'h0));
    ring_sequence(ops, "register reset values");
    progress("register reset values, 37 orbit pulses, read-only and unmapped addresses ok");

    // every setting takes all ones and reads back its own width
    ops.delete();
    ops.push_back(op(1, REG_START_ORBIT, 32'hFFFF_FFFF, 0));
    ops.push_back(op(1, REG_COINC_TIME, 32'hFFFF_FFFF, 0));
    ops.push_back(op(1, REG_HARMONIC, 32'hFFFF_FFFF, 0));
    ops.push_back(op(1, REG_GATE_ENABLE, 32'hFFFF_FF00, 0));
    ops.push_back(op(1, REG_BUSY_THRESHOLD, 32'hFFFF_FFFF, 0));
    ops.push_back(op(1, REG_CONTROL, 32'hFFFF_FFFF, 0));
    ops.push_back(op(0, REG_START_ORBIT, 0, 32'h1FF));
    ops.push_back(op(0, REG_COINC_TIME, 0, 32'hFF));
    ops.push_back(op(0, REG_HARMONIC, 0, 32'h7FF));
    ops.push_back(op(0, REG_GATE_ENABLE, 0, 32'h00));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'h7FF));
    ops.push_back(op(0, REG_CONTROL, 0, 32'h7F));
    ops.push_back(op(1, REG_CONTROL, 32'h0, 0));
    ops.push_back(op(1, 11'd0, 32'hDEAD_BEEF, 0));
    ops.push_back(op(1, 11'd1, 32'h1234_5678, 0));
    ops.push_back(op(1, 11'd513, 32'hFFFF_FFFF, 0));
    ops.push_back(op(1, 11'd1023, 32'h8000_0001, 0));
    ops.push_back(op(0, 11'd1, 0, 32'h1234_5678));
    ops.push_back(op(0, 11'd0, 0, 32'hDEAD_BEEF));
    ops.push_back(op(0, 11'd1023, 0, 32'h8000_0001));
    ops.push_back(op(0, 11'd513, 0, 32'hFFFF_FFFF));
    ring_sequence(ops, "setting widths and table words");
    progress("setting widths, control bits and table words read back ok");

    // a frame shifted from the first ring edge after rst_n rises loses its
    // first two bits to the reset synchronizer and reads table word 1
    reset_to_ring_edge(0);
    model.chip_reset();
    ring_transfer(1'b1, REG_START_ORBIT, 32'h1A5, returned);
    ops.delete();
    ops.push_back(op(0, REG_START_ORBIT, 0, 32'h0));
    ring_transfer(1'b0, REG_START_ORBIT, 32'h0, returned);
    ring_transfer(1'b0, 11'h7FF, 32'h0, returned);
    if (returned[43:32] !== 12'h001) begin
      fail($sformatf("frame from the first ring edge after reset returned %011h, expected a read of 001", returned));
    end
    ring_transfer(1'b0, 11'h7FF, 32'h0, returned);
    if (returned !== {1'b0, REG_START_ORBIT, 32'h0}) begin
      fail($sformatf("start orbit after a frame shifted during reset release is %011h", returned));
    end

    // a frame from the first ring cycle after the reset synchronizer releases
    reset_to_ring_edge(2);
    ring_transfer(1'b1, REG_START_ORBIT, 32'h0A5, returned);
    ops.delete();
    ops.push_back(op(0, REG_START_ORBIT, 0, 32'h0A5));
    ring_sequence(ops, "first ring cycle after reset");
    progress("ring shifts ignored in reset and taken from the first ring cycle after it");

    // [R17] back-to-back frames during traffic: reads, writes and table
    // accesses, one in use by the hits
    chip_reset(500.0);
    setup_slots(16);
    start_slots(6'h3F, 4);
    #3000;
    ops.delete();
    ops.push_back(op(1, 11'd700, 32'h0BAD_F00D, 0));
    ops.push_back(op(0, REG_STATUS, 0, 32'h0001_3F3F));
    ops.push_back(op(1, REG_BUSY_THRESHOLD, 32'd700, 0));
    ops.push_back(op(0, 11'd700, 0, 32'h0BAD_F00D));
    ops.push_back(op(0, REG_COINC_TIME, 0, 32'd16));
    ops.push_back(op(1, 11'd701, 32'h0001_1F00, 0));
    ops.push_back(op(0, 11'd96, 0, {13'h0, 3'd0, 3'h0, 5'd31, 3'h0, 5'd0}));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'd700));
    ops.push_back(op(0, 11'd400, 0, {13'h0, 3'd1, 3'h0, 5'd31, 3'h0, 5'd0}));
    ops.push_back(op(0, 11'd701, 0, 32'h0001_1F00));
    ops.push_back(op(0, 11'd600, 0, {13'h0, 3'd2, 3'h0, 5'd31, 3'h0, 5'd0}));
    ops.push_back(op(1, REG_BUSY_THRESHOLD, 32'd768, 0));
    ring_sequence(ops, "[R17] frames during traffic");
    quiet(engine_front() + 1);
    wait_output("[R17] frames during traffic");
    check_chip_counters("[R17] frames during traffic");
    progress("[R17] back-to-back frames with table reads during traffic, read data one transaction later");

    // busy follows the buffer fill against the threshold
    write_setting(REG_BUSY_THRESHOLD, 5);
    write_control(6'h3F, 1'b1, 1'b0);
    resume(engine_front() + 41, 6'h3F);
    #8000;
    if (busy !== 1'b1) begin
      fail("busy low with buffers above the threshold under merge_hold");
    end
    release_hold();
    for (int wait_step = 0; wait_step < 200 && busy !== 1'b0; wait_step++) begin
      #100;
    end
    if (busy !== 1'b0) begin
      fail("busy still high 20 us after merge_hold was cleared");
    end
    quiet(engine_front() + 1);
    wait_output("busy");
    progress("busy rose above the threshold and fell after the drain");

    // busy of link 5 alone against a threshold of 4. The head holds the
    // first six records, so nine leave three in the SRAM and keep busy low,
    // and twelve raise it.
    begin
      int front;
      front = engine_front() + 5;
      write_setting(REG_BUSY_THRESHOLD, 4);
      write_control(6'h3F, 1'b1, 1'b0);
      for (int index = 0; index < 9; index++) begin
        send_hit(5, slot_linear(front + index, 5), pixel_of(20 + 4 * index, 30), 8'(index + 1));
      end
      wait_link(5);
      #2000;
      if (busy !== 1'b0) begin
        fail("busy high with 9 records on link 5 (3 in the SRAM) and a threshold of 4");
      end
      for (int index = 9; index < 12; index++) begin
        send_hit(5, slot_linear(front + index, 5), pixel_of(20 + 4 * index, 30), 8'(index + 1));
      end
      wait_link(5);
      #2000;
      if (busy !== 1'b1) begin
        fail("busy low with 12 records on link 5 (6 in the SRAM) and a threshold of 4");
      end
      set_idle_time(5, slot_linear(front + 12, 5));
      release_hold();
      quiet(front + 13);
      wait_output("busy of link 5");
      write_setting(REG_BUSY_THRESHOLD, 768);
      progress("busy of one link follows a threshold of 4 exactly");
    end
  endtask

  //--------------------------------------------------------------------
  // resets

  // after a reset: no link enabled, setting at reset value, ring alive
  task automatic check_after_reset(string label);
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    addresses = '{REG_START_ORBIT, REG_STATUS, REG_CONTROL, REG_MERGE_RECORDS};
    ring_read(addresses, values);
    if (values[0] != 0 || values[1] != 0 || values[2] != 0 || values[3] != 0) begin
      fail($sformatf("%s: after reset start orbit %0h status %0h control %0h merged %0d", label,
                     values[0], values[1], values[2], values[3]));
    end
  endtask

  task automatic test_resets();
    bit aborted;
    logic [43:0] returned;

    watchdog(900000.0);
    ring_period = 25.0;
    chip_reset(500.0);
    setup_slots(16);
    start_slots(6'h3F, 4);
    #5000;

    // chip reset in mid-traffic at its minimum length
    chip_reset(400.0);
    check_after_reset("chip reset in traffic");
    setup_slots(16);
    start_slots(6'h3F, 4);
    #4000;
    quiet(engine_front() + 1);
    wait_output("after a chip reset in traffic");
    check_chip_counters("after a chip reset in traffic");
    progress("chip reset of 400 ns in mid-traffic, then a clean run");

    // sweep the reset's start over a ring transaction and over a frame
    ring_period = 10.0;
    for (int link = 0; link < LINKS; link++) begin
      set_idle_time(link, at(3, 0, 0));
    end
    for (int step = 0; step < 58; step++) begin
      write_control(6'h3F, 1'b0, 1'b0);
      #1800;
      fork
        u_ring.transact(1'b1, REG_START_ORBIT, 32'h155, returned, aborted);
        begin
          if (step < 45) begin
            repeat (step + 1) @(posedge ring_clk);
            #2;
          end else begin
            wait (g_link[0].u_driver.nibble == step - 44);
            @(posedge link_clk[0]);
            #1;
          end
          chip_reset(400.0);
        end
      join
      check_after_reset($sformatf("reset at step %0d", step));
      if (step % 10 == 9) begin
        progress($sformatf("reset sweep: %0d resets done", step + 1));
      end
    end
    progress("58 resets of 400 ns at each cycle of a ring frame and of a link frame");

    ring_period = 25.0;
    setup_slots(16);
    start_slots(6'h3F, 4);
    #5000;
    quiet(engine_front() + 1);
    wait_output("after the reset sweep");
    check_chip_counters("after the reset sweep");
    for (int link = 0; link < LINKS; link++) begin
      check_link_counters(link, "after the reset sweep");
    end
    progress("run after the reset sweep ok");
  endtask

  //--------------------------------------------------------------------
  // busy hysteresis

  // Link 2 holds the records and link 3 gates the drain. The tree takes a
  // record of link 2 only once link 3's bound has passed it, so each marker
  // of link 3 moves one record out of link 2's SRAM, and each hit on link 2
  // beyond the six that the head holds adds one.
  localparam int FILL_LINK    = 2;
  localparam int GATE_LINK    = 3;
  localparam int HEAD_RECORDS = 6;

  int      busy_changes = 0;
  realtime busy_changed_at = 0.0;
  int      fill_orbit;
  int      fill_sent;
  int      fill_taken;

  always @(busy) begin
    busy_changes++;
    busy_changed_at = $realtime;
  end

  // four hits an orbit, one in each filled bucket
  function automatic longint fill_time(int index, int fine);
    return at(fill_orbit + index / 4, 100 + 200 * (index % 4), fine);
  endfunction

  function automatic int fill();
    int held;
    held = fill_sent - fill_taken;
    return (held > HEAD_RECORDS) ? held - HEAD_RECORDS : 0;
  endfunction

  // Move link 2's SRAM fill to the target and let it settle.
  task automatic fill_to(int target);
    int held;
    held = fill_sent - fill_taken;
    if (target > 0) begin
      held = target + HEAD_RECORDS;
    end else if (held > HEAD_RECORDS) begin
      held = HEAD_RECORDS;
    end
    while (fill_sent - fill_taken < held) begin
      send_hit(FILL_LINK, fill_time(fill_sent, 5), random_pixel(), 8'(1 + fill_sent % 250));
      set_idle_time(FILL_LINK, fill_time(fill_sent, 5));
      fill_sent++;
    end
    while (fill_sent - fill_taken > held) begin
      send_marker(GATE_LINK, fill_time(fill_taken, 6));
      set_idle_time(GATE_LINK, fill_time(fill_taken, 6));
      fill_taken++;
    end
    wait_link(FILL_LINK);
    wait_link(GATE_LINK);
    #200;
    model.judge_busy(FILL_LINK, fill());
  endtask

  // The pin must agree with the case and the model, and stay for 150 ns.
  task automatic expect_busy(bit expected, string label);
    int changes;
    changes = busy_changes;
    #150;
    if (model.busy_pin() != expected) begin
      fail($sformatf("bench: %s: model gives busy %b, the case %b", label, model.busy_pin(), expected));
    end
    if (busy !== expected) begin
      fail($sformatf("%s: busy is %b at fill %0d, expected %b", label, busy, fill(), expected));
    end else if (busy_changes != changes) begin
      fail($sformatf("%s: busy changed at %0t ns with the fill steady at %0d", label, busy_changed_at, fill()));
    end
  endtask

  task automatic check_fill(int target, bit expected, string tag);
    fill_to(target);
    expect_busy(expected, $sformatf("%s fill %0d", tag, target));
  endtask

  // Judge the pin after a register write from the load edge. The frame
  // executes once its toggle has passed the two-flop synchronizer, and busy
  // follows the execution by two cycles, so a change must come after the
  // 4th and by the 7th core cycle from the load.
  task automatic judge_write(bit previous, int changes, bit expected, string label);
    realtime load;
    load = last_load_at;
    #(load + 12.0 * clk_period - $realtime);
    model.judge_busy(FILL_LINK, fill());
    if (model.busy_pin() != expected) begin
      fail($sformatf("bench: %s: model gives busy %b, the case %b", label, model.busy_pin(), expected));
    end
    if (busy !== expected) begin
      fail($sformatf("%s: busy is %b at fill %0d after the write, expected %b", label, busy, fill(), expected));
    end else if (expected == previous && busy_changes != changes) begin
      fail($sformatf("%s: busy changed at %0t ns, %0.1f ns after the load, and should not", label,
                     busy_changed_at, busy_changed_at - load));
    end else if (expected != previous && (busy_changes != changes + 1 || busy_changed_at <= load + 4.0 * clk_period ||
                                        busy_changed_at > load + 7.0 * clk_period)) begin
      fail($sformatf("%s: busy changed %0d times, last %0.1f ns after the load, expected once after 4 to 7 core cycles",
                     label, busy_changes - changes, busy_changed_at - load));
    end else if (expected != previous) begin
      progress($sformatf("%s: busy went to %b %0.1f ns after the load", label, expected, busy_changed_at - load));
    end
    expect_busy(expected, label);
  endtask

  task automatic write_busy_setting(logic [10:0] address, logic [31:0] value, bit expected, string label);
    bit previous;
    int changes;
    previous = busy;
    changes = busy_changes;
    write_setting(address, value);
    judge_write(previous, changes, expected, label);
  endtask

  // a start orbit whose idle markers before it imitate no header
  function automatic int clean_orbit(int orbit_number);
    while (imitates_header(to_time(at(orbit_number - 1, 0, 0), harmonic))) begin
      orbit_number++;
    end
    return orbit_number;
  endfunction

  task automatic open_fill_run(int orbit_number);
    open_run(6'h0C, at(orbit_number, 0, 0));
    wait_present(6'h0C);
    release_hold();
    fill_orbit = orbit_number + 1;
    fill_sent  = 0;
    fill_taken = 0;
  endtask

  function automatic int next_orbit();
    return clean_orbit(fill_orbit + fill_sent / 4 + 2);
  endfunction

  task automatic test_hysteresis();
    logic [10:0] addresses [$];
    logic [31:0] values [$];
    ring_op_t    ops [$];
    int          changes;
    bit          previous;

    watchdog(600000.0);
    ring_period = 25.0;
    chip_reset(500.0);

    // [H1] reset values
    addresses = '{REG_BUSY_THRESHOLD, REG_BUSY_HYSTERESIS};
    ring_read(addresses, values);
    if (values[0] != 32'd768 || values[1] != 32'd0) begin
      fail($sformatf("[H1] after reset BUSY_THRESHOLD reads %0d and BUSY_HYSTERESIS %0d, expected 768 and 0",
                     values[0], values[1]));
    end
    progress("[H1] BUSY_THRESHOLD reads 768 and BUSY_HYSTERESIS 0 after reset");

    write_setting(REG_HARMONIC, 1024);
    write_setting(REG_COINC_TIME, 16);
    write_setting(REG_GATE_ENABLE, 32'hFF);
    write_setting(REG_BUSY_THRESHOLD, 4);
    for (int bucket = 100; bucket < 1024; bucket += 200) begin
      write_bucket(bucket, 0, 31, 0);
    end
    open_fill_run(4);
    progress("links 2 and 3 present, link 3 gates the drain of link 2");

    // [H2] hysteresis at its reset value: busy exactly while the fill is above
    // the threshold, so a hovering fill toggles it
    changes = busy_changes;
    check_fill(3, 1'b0, "[H2]");
    check_fill(4, 1'b0, "[H2]");
    check_fill(5, 1'b1, "[H2]");
    check_fill(4, 1'b0, "[H2]");
    check_fill(5, 1'b1, "[H2]");
    check_fill(4, 1'b0, "[H2]");
    check_fill(3, 1'b0, "[H2]");
    check_fill(6, 1'b1, "[H2]");
    check_fill(0, 1'b0, "[H2]");
    if (busy_changes - changes != 6) begin
      fail($sformatf("[H2] busy changed %0d times over three crossings each way, expected 6", busy_changes - changes));
    end
    progress("[H2] with BUSY_HYSTERESIS at its reset value busy follows fill > 4 exactly, 6 edges");

    // [H3] read-back of both registers, each write decoded to its own address
    ops.delete();
    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'hFFFF_FFFF, 0));
    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h7FF));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'd4));
    ops.push_back(op(1, REG_BUSY_THRESHOLD, 32'hFFFF_F2AA, 0));
    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h7FF));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'h2AA));
    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'h0000_0555, 0));
    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h555));
    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'h2AA));
    ops.push_back(op(1, REG_GATE_ENABLE, 32'hFF, 0));
    ops.push_back(op(1, 11'h407, 32'h0000_0123, 0));
    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h555));
    ops.push_back(op(0, 11'h407, 0, 32'h0));
    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'h0000_02AB, 0));
    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h2AB));
    ops.push_back(op(0, REG_GATE_ENABLE, 0, 32'hFF));
    ring_sequence(ops, "[H3] BUSY_HYSTERESIS read-back");
    write_setting(REG_BUSY_THRESHOLD, 4);
    write_setting(REG_BUSY_HYSTERESIS, 2);
    progress("[H3] 0x406 reads back 11 bits, and writes to 0x405, 0x406, 0x404 and 0x407 change only their own register");

    // [H4] rising through the threshold at a hysteresis of 2: the release mark
    // plays no part while the link is not busy
    check_fill(2, 1'b0, "[H4]");
    check_fill(3, 1'b0, "[H4]");
    check_fill(4, 1'b0, "[H4]");
    check_fill(5, 1'b1, "[H4]");
    progress("[H4] threshold 4, hysteresis 2: busy low at fills 2 to 4, high at 5");

    // [H5] a fill hovering at the threshold leaves busy alone
    changes = busy_changes;
    check_fill(4, 1'b1, "[H5]");
    check_fill(5, 1'b1, "[H5]");
    check_fill(4, 1'b1, "[H5]");
    check_fill(3, 1'b1, "[H5]");
    check_fill(4, 1'b1, "[H5]");
    check_fill(5, 1'b1, "[H5]");
    check_fill(3, 1'b1, "[H5]");
    if (busy_changes != changes) begin
      fail($sformatf("[H5] busy toggled %0d times while the fill hovered between 3 and 5", busy_changes - changes));
    end
    progress("[H5] fill hovering between 3 and 5 kept busy high without an edge");

    // [H6] falling to the release mark, then rising again from below it
    check_fill(3, 1'b1, "[H6]");
    check_fill(2, 1'b0, "[H6]");
    check_fill(1, 1'b0, "[H6]");
    check_fill(0, 1'b0, "[H6]");
    check_fill(3, 1'b0, "[H6]");
    check_fill(4, 1'b0, "[H6]");
    check_fill(5, 1'b1, "[H6]");
    progress("[H6] busy high at fill 3 (mark + 1), low at 2 (the mark) and below, and low again up to the threshold");

    // [H7] hysteresis one below the threshold: release mark 1
    check_fill(3, 1'b1, "[H7]");
    write_busy_setting(REG_BUSY_HYSTERESIS, 3, 1'b1, "[H7] hysteresis 3 written at fill 3");
    check_fill(2, 1'b1, "[H7]");
    check_fill(1, 1'b0, "[H7]");
    check_fill(4, 1'b0, "[H7]");
    check_fill(5, 1'b1, "[H7]");
    progress("[H7] threshold 4, hysteresis 3: busy until fill 1");

    // [H8] hysteresis equal to the threshold: busy until empty
    write_busy_setting(REG_BUSY_HYSTERESIS, 4, 1'b1, "[H8] hysteresis 4 written at fill 5");
    check_fill(1, 1'b1, "[H8]");
    check_fill(0, 1'b0, "[H8]");
    check_fill(4, 1'b0, "[H8]");
    check_fill(5, 1'b1, "[H8]");
    progress("[H8] threshold 4, hysteresis 4: busy until the SRAM is empty");

    // [H9] hysteresis above the threshold: busy until empty
    write_busy_setting(REG_BUSY_HYSTERESIS, 5, 1'b1, "[H9] hysteresis 5 written at fill 5");
    check_fill(1, 1'b1, "[H9]");
    check_fill(0, 1'b0, "[H9]");
    check_fill(4, 1'b0, "[H9]");
    check_fill(5, 1'b1, "[H9]");
    write_busy_setting(REG_BUSY_HYSTERESIS, 32'h7FF, 1'b1, "[H9] hysteresis 2047 written at fill 5");
    check_fill(1, 1'b1, "[H9]");
    check_fill(0, 1'b0, "[H9]");
    progress("[H9] threshold 4, hysteresis 5 and 2047: busy until the SRAM is empty");

    // [H10] hysteresis writes while busy and while not busy
    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b0, "[H10] hysteresis 2 written at fill 0");
    check_fill(5, 1'b1, "[H10]");
    check_fill(3, 1'b1, "[H10]");
    write_busy_setting(REG_BUSY_HYSTERESIS, 1, 1'b0, "[H10] hysteresis 1 written while busy at fill 3 (new mark 3)");
    write_busy_setting(REG_BUSY_HYSTERESIS, 3, 1'b0, "[H10] hysteresis 3 written while not busy at fill 3");
    write_busy_setting(REG_BUSY_HYSTERESIS, 0, 1'b0, "[H10] hysteresis 0 written while not busy at fill 3");
    check_fill(5, 1'b1, "[H10]");
    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b1, "[H10] hysteresis 2 written while busy at fill 5 (new mark 2)");
    check_fill(4, 1'b1, "[H10]");
    write_busy_setting(REG_BUSY_HYSTERESIS, 1, 1'b1, "[H10] hysteresis 1 written while busy at fill 4 (new mark 3)");
    write_busy_setting(REG_BUSY_HYSTERESIS, 0, 1'b0, "[H10] hysteresis 0 written while busy at fill 4 (new mark 4)");
    progress("[H10] a hysteresis write ends busy in time at or below the new mark, keeps it above, and leaves an idle link alone");

    // [H11] threshold writes while busy and while not busy
    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b0, "[H11] hysteresis 2 written at fill 4");
    check_fill(5, 1'b1, "[H11]");
    write_busy_setting(REG_BUSY_THRESHOLD, 6, 1'b1, "[H11] threshold 6 written while busy at fill 5 (new mark 4)");
    check_fill(4, 1'b0, "[H11]");
    write_busy_setting(REG_BUSY_THRESHOLD, 4, 1'b0, "[H11] threshold 4 written while not busy at fill 4");
    write_busy_setting(REG_BUSY_THRESHOLD, 3, 1'b1, "[H11] threshold 3 written while not busy at fill 4");
    write_busy_setting(REG_BUSY_THRESHOLD, 7, 1'b0, "[H11] threshold 7 written while busy at fill 4 (new mark 5)");
    write_busy_setting(REG_BUSY_THRESHOLD, 3, 1'b1, "[H11] threshold 3 written while not busy at fill 4");
    write_busy_setting(REG_BUSY_THRESHOLD, 2, 1'b1, "[H11] threshold 2 written while busy at fill 4 (new mark 0)");
    check_fill(1, 1'b1, "[H11]");
    check_fill(0, 1'b0, "[H11]");
    write_busy_setting(REG_BUSY_THRESHOLD, 4, 1'b0, "[H11] threshold 4 written at fill 0");
    progress("[H11] a threshold write keeps busy above the new mark, ends it in time at or below, and raises it above a lower threshold");

    // [H12] run arm while busy keeps the state
    check_fill(5, 1'b1, "[H12]");
    check_fill(3, 1'b1, "[H12]");
    model.merge_until(merge_horizon());
    previous = busy;
    changes = busy_changes;
    write_control(6'h0C, 1'b0, 1'b1, 1'b0, 1'b1);
    judge_write(previous, changes, 1'b1, "[H12] run arm while busy at fill 3");
    check_fill(2, 1'b0, "[H12]");
    check_fill(4, 1'b0, "[H12]");
    model.merge_until(merge_horizon());
    previous = busy;
    changes = busy_changes;
    write_control(6'h0C, 1'b0, 1'b1, 1'b0, 1'b1);
    judge_write(previous, changes, 1'b0, "[H12] run arm while not busy at fill 4");
    check_fill(5, 1'b1, "[H12]");
    progress("[H12] a run arm left busy high at fill 3 and low at fill 4, and the mark still applied");

    close_links(fill_time(fill_sent, 10));
    fill_taken = fill_sent;
    wait_links_sent();
    wait_output("[H12] hysteresis run");
    progress("records of the hysteresis run matched the model on the output port");

    // [H13] disabling a busy link ends busy, and the link comes back not busy
    fill_orbit = next_orbit();
    fill_sent  = 0;
    fill_taken = 0;
    check_fill(5, 1'b1, "[H13]");
    previous = busy;
    changes = busy_changes;
    write_control(6'h08, 1'b0, 1'b0, 1'b1);
    fill_taken = fill_sent;
    judge_write(previous, changes, 1'b0, "[H13] link 2 disabled while busy");
    open_fill_run(next_orbit());
    check_fill(3, 1'b0, "[H13] after the enable");
    check_fill(4, 1'b0, "[H13] after the enable");
    check_fill(5, 1'b1, "[H13] after the enable");
    close_links(fill_time(fill_sent, 10));
    fill_taken = fill_sent;
    wait_links_sent();
    wait_output("[H13] after the enable");
    progress("[H13] disabling a busy link dropped busy in time, and after the enable the link was not busy at fills 3 and 4");

    // [H14] core reset while busy clears the state and both registers
    fill_orbit = next_orbit();
    fill_sent  = 0;
    fill_taken = 0;
    check_fill(5, 1'b1, "[H14]");
    chip_reset(400.0);
    #200;
    if (busy !== 1'b0) begin
      fail($sformatf("[H14] busy is %b after the core reset with every link disabled", busy));
    end
    addresses = '{REG_BUSY_THRESHOLD, REG_BUSY_HYSTERESIS};
    ring_read(addresses, values);
    if (values[0] != 32'd768 || values[1] != 32'd0) begin
      fail($sformatf("[H14] after a reset in a run BUSY_THRESHOLD reads %0d and BUSY_HYSTERESIS %0d, expected 768 and 0",
                     values[0], values[1]));
    end
    progress("[H14] core reset while busy: busy high in reset, low after it, registers back at 768 and 0");
  endtask

  //--------------------------------------------------------------------
  // run selection

  initial begin
    rst_n         = 1'b1;
    orbit         = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    judge_outputs = 1'b0;
    expect_idle   = 1'b0;
    harmonic      = 1024;
    new_link_queues();
    for (int link = 0; link < LINKS; link++) begin
      frame_linear_log[link] = new();
    end
    model         = new();
    $timeformat(-9, 0, "", 0);

    // Start with rst_n high for two cycles of every clock, so that its fall
    // is an edge for every reset synchronizer and every register behind a
    // clock gate, whatever state the registers start in.
    #300;
    progress($sformatf("test %s, clk period %0.2f ns", test_name, clk_period));
    case (test_name)
      "workload": test_workload();
      "window": test_window();
      "merge": test_merge();
      "links": test_links();
      "deframer": test_deframer();
      "ring": test_ring();
      "resets": test_resets();
      "hysteresis": test_hysteresis();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
