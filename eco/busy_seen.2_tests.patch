diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -51,6 +51,9 @@
 ``BUSY_THRESHOLD`` and ``BUSY_HYSTERESIS``, on the hits the SRAM holds once the
 merge has settled: those beyond the six that the head storage holds. It is
 therefore exact only where the chip's buffer has no read in flight.
+``status()`` also gives each link's busy history (``busy_seen``, ``STATUS``
+bits [29:24]): set by every busy step, kept through the link's own reset, and
+cleared by a run arm unless the link was busy before that step.
 ``read_register`` returns a setting register as a ring read of its address
 would, and 0 for an unmapped address.
 
diff --git a/model/bivalve_model.py b/model/bivalve_model.py
--- a/model/bivalve_model.py
+++ b/model/bivalve_model.py
@@ -151,6 +151,8 @@
     def __init__(self, number):
         self.number = number
         self.counters = dict.fromkeys(LINK_COUNTERS, 0)
+        # busy history, kept through a link's own reset
+        self.busy_seen = False
         self.reset()
 
     def reset(self):
@@ -278,6 +280,7 @@
         for link in self.links:
             limit = self.release_mark() if link.busy else self.settings["busy_threshold"]
             link.busy = self.enabled(link) and link.fill() > limit
+            link.busy_seen = link.busy_seen or link.busy
 
     @property
     def busy(self):
@@ -287,6 +290,12 @@
         return bool((self.settings["link_enable"] >> link.number) & 1)
 
     def control(self, link_enable, merge_hold, arm):
+        # The run arm clears the busy history in the cycle after the write,
+        # in which each link's busy state is still the one from before the
+        # new enables.
+        if arm:
+            for link in self.links:
+                link.busy_seen = link.busy
         self.settings["link_enable"] = link_enable
         self.settings["merge_hold"] = merge_hold
         for link in self.links:
@@ -485,6 +494,7 @@
             "present": [link.present for link in self.links],
             "locked": [link.locked for link in self.links],
             "busy": self.busy,
+            "busy_seen": [link.busy_seen for link in self.links],
         }
 
 
diff --git a/tb/bivalve_roc_tb.sv b/tb/bivalve_roc_tb.sv
--- a/tb/bivalve_roc_tb.sv
+++ b/tb/bivalve_roc_tb.sv
@@ -218,6 +218,9 @@
   task automatic write_control(logic [5:0] link_enable, bit merge_hold, bit run_arm, bit discard = 1'b0,
                                bit keep_records = 1'b0);
     ring_write(REG_CONTROL, {24'h0, run_arm, merge_hold, link_enable});
+    if (run_arm) begin
+      model.arm_busy_history();
+    end
     for (int link = 0; link < LINKS; link++) begin
       model.set_enable(link, link_enable[link], discard);
     end
@@ -677,10 +680,20 @@
       end
     end
 
+    // No link can have held more hits than it received since the arm.
+    for (int link = 0; link < LINKS; link++) begin
+      model.judge_busy_at_most(link, model.link_max[link][LC_RECORDS]);
+    end
+
     // merge rate from the backlog counters
     addresses = '{REG_BACKLOG_RECORDS, REG_BACKLOG_CYCLES, REG_MERGE_RECORDS, REG_OUT_FRAMES,
-                  REG_OUT_EVENTS, REG_WINDOW_MERGES};
+                  REG_OUT_EVENTS, REG_WINDOW_MERGES, REG_STATUS};
     ring_read(addresses, values);
+    if (values[6][29:24] !== model.busy_seen_bits()) begin
+      fail($sformatf("workload: STATUS busy history %06b, model %06b", values[6][29:24], model.busy_seen_bits()));
+    end else begin
+      progress($sformatf("workload: STATUS busy history %06b, as the model gives", values[6][29:24]));
+    end
     if (values[1] == 0) begin
       fail("[R16] workload: no backlog cycle counted, merge rate unmeasured");
     end else begin
@@ -2485,6 +2498,270 @@
   endtask
 
   //--------------------------------------------------------------------
+  // busy history
+
+  // Links 0, 2 and 5 hold hits, and links 1, 3 and 4 gate the drain, one
+  // beside each of them on level 1 of the merge tree. Each node then shows
+  // its gate's bound and takes nothing, so a holding link keeps its records
+  // in its own buffer. Every hit takes the next time of one sequence over the
+  // holding links, and a marker on the gates releases the oldest hits.
+  localparam logic [5:0] HISTORY_GATES     = 6'h1A;
+  localparam int         HISTORY_THRESHOLD = 2;
+
+  int      history_orbit;
+  int      history_sent;
+  int      history_taken;
+  int      history_owner [$];
+  realtime busy_rose_at = 0.0;
+
+  always @(posedge busy) begin
+    busy_rose_at = $realtime;
+  end
+
+  function automatic longint history_time(int index, int fine);
+    return at(history_orbit + index / 4, 100 + 200 * (index % 4), fine);
+  endfunction
+
+  function automatic int history_held(int link);
+    int held;
+    held = 0;
+    for (int index = history_taken; index < history_sent; index++) begin
+      if (history_owner[index] == link) begin
+        held++;
+      end
+    end
+    return held;
+  endfunction
+
+  function automatic int history_fill(int link);
+    return (history_held(link) > HEAD_RECORDS) ? history_held(link) - HEAD_RECORDS : 0;
+  endfunction
+
+  // Send hits to one holding link, and move the other holding links on to
+  // the newest time so that only the gates hold the drain.
+  function automatic void history_hits(int link, int count);
+    longint newest;
+    for (int index = 0; index < count; index++) begin
+      newest = history_time(history_sent, 5);
+      send_hit(link, newest, random_pixel(), 8'(1 + history_sent % 250));
+      history_owner.push_back(link);
+      history_sent++;
+    end
+    set_idle_time(link, newest);
+    for (int other = 0; other < LINKS; other++) begin
+      if (other != link && enables[other] && !HISTORY_GATES[other]) begin
+        send_marker(other, newest);
+        set_idle_time(other, newest);
+      end
+    end
+  endfunction
+
+  // let the gates pass every hit before the given index
+  function automatic void history_release(int index);
+    for (int link = 0; link < LINKS; link++) begin
+      if (HISTORY_GATES[link]) begin
+        send_marker(link, history_time(index - 1, 6));
+        set_idle_time(link, history_time(index - 1, 6));
+      end
+    end
+    history_taken = index;
+  endfunction
+
+  // hits that a disable discards no longer count
+  function automatic void history_discard(int link);
+    for (int index = history_taken; index < history_sent; index++) begin
+      if (history_owner[index] == link) begin
+        history_owner[index] = -1;
+      end
+    end
+  endfunction
+
+  // Wait until every link has sent its queue, then judge each holding link.
+  task automatic history_settle();
+    bit sending;
+    do begin
+      sending = 1'b0;
+      for (int link = 0; link < LINKS; link++) begin
+        if (queued(link) > 0) begin
+          sending = 1'b1;
+        end
+      end
+      #50;
+    end while (sending);
+    #500;
+    for (int link = 0; link < LINKS; link++) begin
+      if (enables[link] && !HISTORY_GATES[link]) begin
+        model.judge_busy(link, history_fill(link));
+      end
+    end
+  endtask
+
+  // The busy pin, the model and the case must agree with the STATUS read.
+  task automatic expect_history(logic [5:0] expected, string label);
+    logic [31:0] status;
+    if (model.busy_seen_bits() != expected) begin
+      fail($sformatf("bench: %s: model gives busy history %06b, the case %06b", label, model.busy_seen_bits(),
+                     expected));
+    end
+    if (busy !== model.busy_pin()) begin
+      fail($sformatf("%s: busy is %b, model %b", label, busy, model.busy_pin()));
+    end
+    read_status(status);
+    if (status[29:24] !== expected) begin
+      fail($sformatf("%s: STATUS %08h, busy history %06b, expected %06b", label, status, status[29:24], expected));
+    end else if ({status[31:30], status[23:17], status[15:14], status[7:6]} !== '0) begin
+      fail($sformatf("%s: STATUS %08h has unused bits set", label, status));
+    end else begin
+      progress($sformatf("%s: STATUS %08h, busy history %06b", label, status, expected));
+    end
+  endtask
+
+  // fill one holding link to the threshold plus one
+  task automatic history_busy(int link, logic [5:0] expected, string label);
+    history_hits(link, HEAD_RECORDS + HISTORY_THRESHOLD + 1 - history_held(link));
+    history_settle();
+    expect_history(expected, label);
+  endtask
+
+  // drain every holding link
+  task automatic history_drain(logic [5:0] expected, string label);
+    history_release(history_sent);
+    history_settle();
+    expect_history(expected, label);
+  endtask
+
+  task automatic test_busy_seen();
+    logic [31:0] status;
+    int          changes;
+    int          width;
+    bit          found;
+    int          orbit_number;
+
+    watchdog(600000.0);
+    ring_period = 10.0;
+    chip_reset(500.0);
+
+    // [B1] reset value
+    read_status(status);
+    if (status !== 32'h0) begin
+      fail($sformatf("[B1] STATUS reads %08h after reset, expected 0", status));
+    end
+    progress("[B1] STATUS reads 0 after reset");
+
+    write_setting(REG_HARMONIC, 1024);
+    write_setting(REG_COINC_TIME, 16);
+    write_setting(REG_GATE_ENABLE, 32'hFF);
+    write_setting(REG_BUSY_THRESHOLD, HISTORY_THRESHOLD);
+    for (int bucket = 100; bucket < 1024; bucket += 200) begin
+      write_bucket(bucket, 0, 31, 0);
+    end
+    orbit_number = clean_orbit(4);
+    open_run(6'h3F, at(orbit_number, 0, 0));
+    wait_present(6'h3F);
+    release_hold();
+    history_orbit = orbit_number + 1;
+    history_sent  = 0;
+    history_taken = 0;
+    history_owner.delete();
+    progress("all links present, links 1, 3 and 4 gate the drain of links 0, 2 and 5");
+
+    // [B2] running links at the threshold, never above it
+    history_hits(2, HEAD_RECORDS + HISTORY_THRESHOLD);
+    history_settle();
+    expect_history(6'h00, "[B2] link 2 at the threshold");
+
+    // [B3] Link 2 sits at the threshold, and each try sends it one hit while
+    // the gates release its oldest. Where the hit reaches the SRAM in the
+    // cycle in which the head would have read from it, the fill is above the
+    // threshold for one cycle. The link clocks drift against each other, so
+    // the tries land at different offsets. A longer pulse is cleared by a run
+    // arm before the next try.
+    found = 1'b0;
+    for (int attempt = 0; attempt < 80 && !found; attempt++) begin
+      changes = busy_changes;
+      history_hits(2, 1);
+      history_release(history_taken + 1);
+      history_settle();
+      if (busy_changes == changes) begin
+        continue;
+      end
+      width = $rtoi((busy_changed_at - busy_rose_at) / clk_period + 0.5);
+      if (busy_changes != changes + 2 || busy !== 1'b0) begin
+        fail($sformatf("[B3] busy changed %0d times in try %0d and is %b, expected one pulse", busy_changes - changes,
+                       attempt, busy));
+        break;
+      end
+      model.judge_busy(2, HISTORY_THRESHOLD + 1);
+      model.judge_busy(2, HISTORY_THRESHOLD);
+      if (width == 1) begin
+        found = 1'b1;
+        progress($sformatf("[B3] try %0d: busy high for one cycle at %0t ns", attempt, busy_rose_at));
+      end else begin
+        progress($sformatf("[B3] try %0d: busy high for %0d cycles, armed again", attempt, width));
+        model.merge_until(merge_horizon());
+        write_control(6'h3F, 1'b0, 1'b1, 1'b0, 1'b1);
+      end
+    end
+    if (!found) begin
+      fail("[B3] no try raised busy for exactly one cycle");
+    end
+    expect_history(6'h04, "[B3] link 2 busy for one cycle");
+
+    // [B4] run arm with no link busy
+    model.merge_until(merge_horizon());
+    write_control(6'h3F, 1'b0, 1'b1, 1'b0, 1'b1);
+    expect_history(6'h00, "[B4] run arm with no link busy");
+
+    // [B5] links busy one after another keep their bits after they drain
+    history_busy(2, 6'h04, "[B5] link 2 busy");
+    history_drain(6'h04, "[B5] link 2 drained");
+    history_busy(5, 6'h24, "[B5] link 5 busy");
+    history_drain(6'h24, "[B5] link 5 drained");
+    history_busy(0, 6'h25, "[B5] link 0 busy");
+
+    // [B6] a CONTROL write without the run arm
+    write_control(6'h3F, 1'b0, 1'b0);
+    expect_history(6'h25, "[B6] CONTROL write with bit 7 at 0");
+
+    // [B7] run arm while link 0 is busy
+    model.merge_until(merge_horizon());
+    write_control(6'h3F, 1'b0, 1'b1, 1'b0, 1'b1);
+    expect_history(6'h01, "[B7] run arm while link 0 busy");
+    history_drain(6'h01, "[B7] link 0 drained after the arm");
+
+    // [B8] disabling a busy link ends its busy state and keeps its bit
+    history_busy(2, 6'h05, "[B8] link 2 busy");
+    write_control(6'h3B, 1'b0, 1'b0, 1'b1);
+    history_discard(2);
+    history_settle();
+    expect_history(6'h05, "[B8] link 2 disabled while busy");
+
+    // [B9] Run arm and the disable of a busy link in one write. The link's
+    // busy flop still holds the state from before the disable in the run-arm
+    // cycle, so its bit stays.
+    history_busy(5, 6'h25, "[B9] link 5 busy");
+    model.merge_until(merge_horizon());
+    write_control(6'h1B, 1'b0, 1'b1, 1'b1, 1'b1);
+    history_discard(5);
+    history_settle();
+    expect_history(6'h20, "[B9] run arm with link 5 disabled and busy");
+
+    close_links(history_time(history_sent, 10));
+    wait_links_sent();
+    wait_output("[B9] busy history run");
+    progress("records of the busy history run matched the model on the output port");
+
+    // [B10] core reset with bits set, read by the first frame after it
+    chip_reset(400.0);
+    read_status(status);
+    if (status !== 32'h0) begin
+      fail($sformatf("[B10] STATUS reads %08h in the first frame after a core reset, expected 0", status));
+    end else begin
+      progress("[B10] core reset cleared the busy history, STATUS reads 0 in the first frame after it");
+    end
+  endtask
+
+  //--------------------------------------------------------------------
   // run selection
 
   initial begin
@@ -2516,6 +2793,7 @@
       "ring": test_ring();
       "resets": test_resets();
       "hysteresis": test_hysteresis();
+      "busy_seen": test_busy_seen();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_pass();
diff --git a/tb/roc_model.sv b/tb/roc_model.sv
--- a/tb/roc_model.sv
+++ b/tb/roc_model.sv
@@ -54,6 +54,7 @@
     longint      join_after        [LINKS];
     item_list    pending           [LINKS];
     bit          busy              [LINKS];
+    bit          busy_seen         [LINKS];
 
     // merge
     bit          high_valid;
@@ -115,6 +116,7 @@
       for (int link = 0; link < LINKS; link++) begin
         enabled[link]           = 1'b0;
         busy[link]              = 1'b0;
+        busy_seen[link]         = 1'b0;
         locked[link]            = 1'b0;
         present[link]           = 1'b0;
         leaving[link]           = 1'b0;
@@ -175,6 +177,34 @@
     // does every cycle.
     function void judge_busy(int link, int fill);
       busy[link] = enabled[link] && fill > (busy[link] ? busy_release() : busy_threshold);
+      if (busy[link]) begin
+        busy_seen[link] = 1'b1;
+      end
+    endfunction
+
+    // Judge a link whose SRAM never held more hits than the given bound.
+    function void judge_busy_at_most(int link, int most);
+      if (most > (busy[link] ? busy_release() : busy_threshold)) begin
+        fail($sformatf("bench: link %0d may have held %0d hits, which leaves its busy state open", link, most));
+      end
+      judge_busy(link, most);
+    endfunction
+
+    // The run-arm cycle clears the busy history. The enables of the arming
+    // write are in force in that cycle, but each busy flop still holds the
+    // state it had before them, so call this ahead of set_enable.
+    function void arm_busy_history();
+      for (int link = 0; link < LINKS; link++) begin
+        busy_seen[link] = busy[link];
+      end
+    endfunction
+
+    function logic [5:0] busy_seen_bits();
+      logic [5:0] bits;
+      for (int link = 0; link < LINKS; link++) begin
+        bits[link] = busy_seen[link];
+      end
+      return bits;
     endfunction
 
     function bit busy_pin();
diff --git a/tests/model/test_bivalve_model.py b/tests/model/test_bivalve_model.py
--- a/tests/model/test_bivalve_model.py
+++ b/tests/model/test_bivalve_model.py
@@ -497,3 +497,45 @@
     assert not driver.step(control(1)).busy
     assert not driver.model.links[1].busy
     assert driver.model.status()["busy"] is False
+
+
+# busy history: each link's busy state since the last run arm
+def test_busy_seen_kept_after_the_fill_falls():
+    driver = FillDriver(busy_threshold=4)
+    assert driver.model.status()["busy_seen"] == [False] * 6
+    assert not driver.fill_to(4)
+    assert driver.model.status()["busy_seen"] == [False] * 6
+    assert driver.fill_to(5)
+    assert not driver.fill_to(0)
+    assert driver.model.status()["busy_seen"] == [True] + [False] * 5
+
+
+def test_busy_seen_cleared_by_arm_unless_busy():
+    driver = FillDriver(busy_threshold=4)
+    assert driver.fill_to(5)
+    assert not driver.fill_to(3)
+    driver.step(control(3))
+    assert driver.model.links[0].busy_seen
+    driver.step(control(3, arm=1))
+    assert not driver.model.links[0].busy_seen
+    assert driver.fill_to(5)
+    driver.step(control(3, arm=1))
+    assert driver.model.links[0].busy_seen
+    assert not driver.fill_to(2)
+    assert driver.model.links[0].busy_seen
+
+
+def test_busy_seen_kept_by_disable():
+    driver = FillDriver(busy_threshold=4)
+    assert driver.fill_to(5)
+    assert not driver.step(control(2)).busy
+    assert driver.model.status()["busy_seen"] == [True] + [False] * 5
+
+
+def test_busy_seen_kept_by_arm_that_disables_a_busy_link():
+    driver = FillDriver(busy_threshold=4)
+    assert driver.fill_to(5)
+    assert not driver.step(control(2, arm=1)).busy
+    assert driver.model.status()["busy_seen"] == [True] + [False] * 5
+    driver.step(control(2, arm=1))
+    assert driver.model.status()["busy_seen"] == [False] * 6
diff --git a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
--- a/tests/unit/config_tb.sv
+++ b/tests/unit/config_tb.sv
@@ -186,6 +186,7 @@
   logic [15:0] model_link_counter [NUM_LINKS][LINK_COUNTS];
   logic        model_run_arm;
   logic        model_busy;
+  logic [5:0]  model_busy_seen;
   logic [42:0] model_result;
   logic [2:0]  orbit_pipe;
 
@@ -222,6 +223,7 @@
     end
     model_run_arm = 1'b0;
     model_busy = 1'b1;
+    model_busy_seen = '0;
     model_result = '0;
     orbit_pipe = '0;
     loaded.delete();
@@ -238,7 +240,7 @@
       GATE_ENABLE:    value = 32'(model_gate_enable);
       BUSY_THRESHOLD: value = 32'(model_busy_threshold);
       BUSY_HYSTERESIS: value = 32'(model_busy_hysteresis);
-      STATUS:         value = {15'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
+      STATUS:         value = {2'd0, model_busy_seen, 7'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
       ORBIT_COUNT:    value = model_orbit_count;
       default:        value = '0;
     endcase
@@ -337,6 +339,7 @@
       end
       orbit_pipe = {orbit_pipe[1:0], orbit};
       model_busy = |link_busy;
+      model_busy_seen = link_busy | (model_busy_seen & ~{6{model_run_arm}});
 
       if (next_arm) begin
         arms++;
@@ -629,6 +632,109 @@
     end_test();
   endtask
 
+  // busy history in STATUS [29:24]
+  function automatic logic [31:0] history_status(input logic [5:0] bits);
+    return {2'd0, bits, 24'd0};
+  endfunction
+
+  task automatic busy_cycle(input logic [5:0] links);
+    @(negedge clk);
+    link_busy = links;
+    @(negedge clk);
+    link_busy = '0;
+  endtask
+
+  // Arm a run with the given links busy for one cycle, at an offset from the
+  // run-arm cycle (-1 is the cycle in which the CONTROL write executes).
+  task automatic arm_with_busy(input logic [5:0] links, input int offset);
+    core_cycles(10);
+    fork
+      ring_write(CONTROL, 32'h0000_0080);
+      begin
+        wait (u_regs.execute === 1'b1);
+        @(negedge clk);
+        repeat (offset + 1) @(negedge clk);
+        if (run_arm !== (offset == 0)) begin
+          fail($sformatf("bench: run_arm is %b at offset %0d", run_arm, offset));
+        end
+        link_busy = links;
+        @(negedge clk);
+        link_busy = '0;
+      end
+    join
+  endtask
+
+  task automatic test_busy_history();
+    begin_test("busy history");
+    link_present = '0;
+    link_locked = '0;
+    fifo_nonempty = 1'b0;
+    link_busy = '0;
+    ring_write(CONTROL, 32'h0000_0080);
+    read_expect(STATUS, 32'h0);
+
+    // one busy cycle of each link in turn, each bit kept
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      busy_cycle(6'(1 << link));
+      read_expect(STATUS, history_status(6'((2 << link) - 1)));
+    end
+
+    // writes without the run arm leave the bits, the run arm clears them
+    ring_write(CONTROL, 32'h0000_0015);
+    ring_write(STATUS, 32'h0000_0000);
+    read_expect(STATUS, history_status(6'h3F));
+    ring_write(CONTROL, 32'h0000_0080);
+    read_expect(STATUS, 32'h0);
+
+    // busy in the cycle before, in and after the run-arm cycle
+    busy_cycle(6'h3F);
+    arm_with_busy(6'h21, -1);
+    read_expect(STATUS, 32'h0);
+    busy_cycle(6'h3F);
+    arm_with_busy(6'h12, 0);
+    read_expect(STATUS, history_status(6'h12));
+    busy_cycle(6'h3F);
+    arm_with_busy(6'h0C, 1);
+    read_expect(STATUS, history_status(6'h0C));
+
+    // Core reset alone with every link busy, and a read of STATUS shifted in
+    // during it and loaded just after it, which executes as soon as its frame
+    // toggle passes the synchronizer. Only the busy cycle right after the
+    // reset must show. The ring keeps its state, so it must stand at an even
+    // number of loads, or the core takes the toggle left from before the
+    // reset for a new frame. The frame after the reset returns the ring's
+    // read address with the cleared result, which the model does not keep,
+    // so its check is skipped.
+    core_cycles(10);
+    if (frame_toggle) begin
+      ring_read(11'h7FF);
+      core_cycles(10);
+    end
+    @(negedge clk);
+    rst_n = 1'b0;
+    link_busy = 6'h3F;
+    core_cycles(4);
+    fork
+      ring_read(STATUS);
+      begin
+        wait (ring_load === 1'b1);
+        @(negedge clk);
+        rst_n = 1'b1;
+        link_busy = 6'h21;
+        @(negedge clk);
+        link_busy = '0;
+      end
+    join
+    ring_gap = 1;
+    ring_read(11'h7FF);
+    ring_read(11'h7FF);
+    if (returned[42:32] !== STATUS || returned[31:0] !== history_status(6'h21)) begin
+      fail($sformatf("read of STATUS loaded in reset gave %h %h, expected busy history 100001", returned[42:32],
+                     returned[31:0]));
+    end
+    end_test();
+  endtask
+
   // R17: back-to-back frames, reads mixed with writes and table accesses
   task automatic test_back_to_back();
     logic [10:0] addresses [20];
@@ -711,6 +817,7 @@
     test_busy();
     test_back_to_back();
     test_reset_mid_traffic();
+    test_busy_history();
     core_cycles(10);
     if (executes != loads || expected_takes != table_takes) begin
       fail($sformatf("%0d loads, %0d executed, %0d table accesses of %0d", loads, executes, table_takes, expected_takes));
