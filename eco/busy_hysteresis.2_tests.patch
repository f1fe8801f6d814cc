diff --git a/model/README.rst b/model/README.rst
index 980acff..a5e98e2 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -31,7 +31,8 @@ step                                           effect
 ``{"link": k, "marker": time}``                one idle marker frame
 ``{"event": "control", ...}``                  a CONTROL write (link_enable, merge_hold,
                                                arm)
-``{"event": "write", ...}``                    any other setting (setting, value)
+``{"event": "write", ...}``                    any other setting (setting, value), or a
+                                               register by address (address, value)
 ``{"event": "clock_loss", "link": k}``         the link clock monitor fires
 =============================================  ============================================
 
@@ -44,7 +45,14 @@ therefore judged against the key of the last item forwarded, where the chip
 uses the key last taken by a level-1 node. The two agree whenever the first
 item of the returning link is earlier, or later, than every item within the
 tree's depth (five records), so choose such times in a testbench case. The
-backlog counters, busy, the orbit counter and the ring are not modelled.
+backlog counters, the orbit counter and the ring are not modelled.
+
+Each link's busy state is judged after every step, with the hysteresis of
+``BUSY_THRESHOLD`` and ``BUSY_HYSTERESIS``, on the hits the SRAM holds once the
+merge has settled: those beyond the six that the head storage holds. It is
+therefore exact only where the chip's buffer has no read in flight.
+``read_register`` returns a setting register as a ring read of its address
+would, and 0 for an unmapped address.
 
 Run the tests with::
 
diff --git a/model/bivalve_model.py b/model/bivalve_model.py
index 4dcbeec..b05bb5d 100644
--- a/model/bivalve_model.py
+++ b/model/bivalve_model.py
@@ -15,6 +15,7 @@ HISTORY_CHECKS = 8
 PRESENT_CHECKS = 6
 UNLOCK_ERRORS = 4
 BUFFER_RECORDS = 1024
+HEAD_RECORDS = 6
 SUM_MAX = 2047
 ORBIT_WORD_LINK = 7
 
@@ -30,9 +31,23 @@ DEFAULT_SETTINGS = {
     "coinc_time": 16,
     "harmonic": 1024,
     "gate_enable": 0xFF,
+    "busy_threshold": 768,
+    "busy_hysteresis": 0,
     "window_depth": 16,
 }
 
+# settings registers by address, with their width; CONTROL reads back without
+# the run arm bit
+REGISTERS = {
+    0x401: ("start_orbit", 9),
+    0x402: ("coinc_time", 8),
+    0x403: ("harmonic", 11),
+    0x404: ("gate_enable", 8),
+    0x405: ("busy_threshold", 11),
+    0x406: ("busy_hysteresis", 11),
+}
+CONTROL = 0x400
+
 
 # time and key order
 def time_before(a, b):
@@ -146,6 +161,7 @@ class Link:
         self.records = []
         self.bound = None
         self.present = False
+        self.busy = False
 
     def count(self, name):
         self.counters[name] = (self.counters[name] + 1) & 0xFFFF
@@ -157,6 +173,10 @@ class Link:
             return ("bound", marker_record(self.bound))
         return None
 
+    def fill(self):
+        # hits in the SRAM once the merge has settled: those beyond the head
+        return max(len(self.records) - HEAD_RECORDS, 0)
+
     def leave_if_drained(self):
         if self.present and not self.locked and not self.records:
             self.present = False
@@ -207,6 +227,7 @@ class BivalveModel:
         else:
             raise ValueError(f"unknown step {step}")
         self.merge()
+        self.judge_busy()
 
     def run(self, steps):
         for step in steps:
@@ -217,6 +238,8 @@ class BivalveModel:
         kind = step["event"]
         if kind == "control":
             self.control(step.get("link_enable", 0), step.get("merge_hold", 0), step.get("arm", 0))
+        elif kind == "write" and "address" in step:
+            self.write_register(step["address"], step["value"])
         elif kind == "write":
             self.settings[step["setting"]] = step["value"]
         elif kind == "clock_loss":
@@ -229,6 +252,37 @@ class BivalveModel:
         else:
             raise ValueError(f"unknown event {kind}")
 
+    def write_register(self, address, value):
+        if address == CONTROL:
+            self.control(value & 0x3F, (value >> 6) & 1, (value >> 7) & 1)
+        elif address in REGISTERS:
+            name, width = REGISTERS[address]
+            self.settings[name] = value & ((1 << width) - 1)
+
+    def read_register(self, address):
+        # unmapped addresses read 0
+        if address == CONTROL:
+            return (self.settings["merge_hold"] << 6) | self.settings["link_enable"]
+        if address in REGISTERS:
+            name, width = REGISTERS[address]
+            return self.settings[name] & ((1 << width) - 1)
+        return 0
+
+    # busy, judged on the settled fill after every step
+    def release_mark(self):
+        threshold = self.settings["busy_threshold"]
+        hysteresis = self.settings["busy_hysteresis"]
+        return threshold - hysteresis if hysteresis < threshold else 0
+
+    def judge_busy(self):
+        for link in self.links:
+            limit = self.release_mark() if link.busy else self.settings["busy_threshold"]
+            link.busy = self.enabled(link) and link.fill() > limit
+
+    @property
+    def busy(self):
+        return any(link.busy and self.enabled(link) for link in self.links)
+
     def enabled(self, link):
         return bool((self.settings["link_enable"] >> link.number) & 1)
 
@@ -430,6 +484,7 @@ class BivalveModel:
             "links": [dict(link.counters) for link in self.links],
             "present": [link.present for link in self.links],
             "locked": [link.locked for link in self.links],
+            "busy": self.busy,
         }
 
 
diff --git a/tb/bivalve_roc_tb.sv b/tb/bivalve_roc_tb.sv
index 78f0277..d684ff2 100644
--- a/tb/bivalve_roc_tb.sv
+++ b/tb/bivalve_roc_tb.sv
@@ -215,14 +215,15 @@ module bivalve_roc_tb;
     value = values[0];
   endtask
 
-  task automatic write_control(logic [5:0] link_enable, bit merge_hold, bit run_arm, bit discard = 1'b0);
+  task automatic write_control(logic [5:0] link_enable, bit merge_hold, bit run_arm, bit discard = 1'b0,
+                               bit keep_records = 1'b0);
     ring_write(REG_CONTROL, {24'h0, run_arm, merge_hold, link_enable});
     for (int link = 0; link < LINKS; link++) begin
       model.set_enable(link, link_enable[link], discard);
     end
     enables = link_enable;
     if (run_arm) begin
-      model.arm();
+      model.arm(keep_records);
       order_valid = 1'b0;
       orbit_known = 1'b0;
       for (int link = 0; link < LINKS; link++) begin
@@ -242,6 +243,8 @@ module bivalve_roc_tb;
         harmonic       = int'(value[10:0]);
       end
       REG_GATE_ENABLE: model.gate_enable = value[7:0];
+      REG_BUSY_THRESHOLD: model.busy_threshold = int'(value[10:0]);
+      REG_BUSY_HYSTERESIS: model.busy_hysteresis = int'(value[10:0]);
       default: ;
     endcase
   endtask
@@ -2124,6 +2127,363 @@ module bivalve_roc_tb;
     progress("run after the reset sweep ok");
   endtask
 
+  //--------------------------------------------------------------------
+  // busy hysteresis
+
+  // Link 2 holds the records and link 3 gates the drain. The tree takes a
+  // record of link 2 only once link 3's bound has passed it, so each marker
+  // of link 3 moves one record out of link 2's SRAM, and each hit on link 2
+  // beyond the six that the head holds adds one.
+  localparam int FILL_LINK    = 2;
+  localparam int GATE_LINK    = 3;
+  localparam int HEAD_RECORDS = 6;
+
+  int      busy_changes = 0;
+  realtime busy_changed_at = 0.0;
+  int      fill_orbit;
+  int      fill_sent;
+  int      fill_taken;
+
+  always @(busy) begin
+    busy_changes++;
+    busy_changed_at = $realtime;
+  end
+
+  // four hits an orbit, one in each filled bucket
+  function automatic longint fill_time(int index, int fine);
+    return at(fill_orbit + index / 4, 100 + 200 * (index % 4), fine);
+  endfunction
+
+  function automatic int fill();
+    int held;
+    held = fill_sent - fill_taken;
+    return (held > HEAD_RECORDS) ? held - HEAD_RECORDS : 0;
+  endfunction
+
+  // Move link 2's SRAM fill to the target and let it settle.
+  task automatic fill_to(int target);
+    int held;
+    held = fill_sent - fill_taken;
+    if (target > 0) begin
+      held = target + HEAD_RECORDS;
+    end else if (held > HEAD_RECORDS) begin
+      held = HEAD_RECORDS;
+    end
+    while (fill_sent - fill_taken < held) begin
+      send_hit(FILL_LINK, fill_time(fill_sent, 5), random_pixel(), 8'(1 + fill_sent % 250));
+      set_idle_time(FILL_LINK, fill_time(fill_sent, 5));
+      fill_sent++;
+    end
+    while (fill_sent - fill_taken > held) begin
+      send_marker(GATE_LINK, fill_time(fill_taken, 6));
+      set_idle_time(GATE_LINK, fill_time(fill_taken, 6));
+      fill_taken++;
+    end
+    wait_link(FILL_LINK);
+    wait_link(GATE_LINK);
+    #200;
+    model.judge_busy(FILL_LINK, fill());
+  endtask
+
+  // The pin must agree with the case and the model, and stay for 150 ns.
+  task automatic expect_busy(bit expected, string label);
+    int changes;
+    changes = busy_changes;
+    #150;
+    if (model.busy_pin() != expected) begin
+      fail($sformatf("bench: %s: model gives busy %b, the case %b", label, model.busy_pin(), expected));
+    end
+    if (busy !== expected) begin
+      fail($sformatf("%s: busy is %b at fill %0d, expected %b", label, busy, fill(), expected));
+    end else if (busy_changes != changes) begin
+      fail($sformatf("%s: busy changed at %0t ns with the fill steady at %0d", label, busy_changed_at, fill()));
+    end
+  endtask
+
+  task automatic check_fill(int target, bit expected, string tag);
+    fill_to(target);
+    expect_busy(expected, $sformatf("%s fill %0d", tag, target));
+  endtask
+
+  // Judge the pin after a register write from the load edge. The frame
+  // executes once its toggle has passed the two-flop synchronizer, and busy
+  // follows the execution by two cycles, so a change must come after the
+  // 4th and by the 7th core cycle from the load.
+  task automatic judge_write(bit previous, int changes, bit expected, string label);
+    realtime load;
+    load = last_load_at;
+    #(load + 12.0 * clk_period - $realtime);
+    model.judge_busy(FILL_LINK, fill());
+    if (model.busy_pin() != expected) begin
+      fail($sformatf("bench: %s: model gives busy %b, the case %b", label, model.busy_pin(), expected));
+    end
+    if (busy !== expected) begin
+      fail($sformatf("%s: busy is %b at fill %0d after the write, expected %b", label, busy, fill(), expected));
+    end else if (expected == previous && busy_changes != changes) begin
+      fail($sformatf("%s: busy changed at %0t ns, %0.1f ns after the load, and should not", label,
+                     busy_changed_at, busy_changed_at - load));
+    end else if (expected != previous && (busy_changes != changes + 1 || busy_changed_at <= load + 4.0 * clk_period ||
+                                        busy_changed_at > load + 7.0 * clk_period)) begin
+      fail($sformatf("%s: busy changed %0d times, last %0.1f ns after the load, expected once after 4 to 7 core cycles",
+                     label, busy_changes - changes, busy_changed_at - load));
+    end else if (expected != previous) begin
+      progress($sformatf("%s: busy went to %b %0.1f ns after the load", label, expected, busy_changed_at - load));
+    end
+    expect_busy(expected, label);
+  endtask
+
+  task automatic write_busy_setting(logic [10:0] address, logic [31:0] value, bit expected, string label);
+    bit previous;
+    int changes;
+    previous = busy;
+    changes = busy_changes;
+    write_setting(address, value);
+    judge_write(previous, changes, expected, label);
+  endtask
+
+  // a start orbit whose idle markers before it imitate no header
+  function automatic int clean_orbit(int orbit_number);
+    while (imitates_header(to_time(at(orbit_number - 1, 0, 0), harmonic))) begin
+      orbit_number++;
+    end
+    return orbit_number;
+  endfunction
+
+  task automatic open_fill_run(int orbit_number);
+    open_run(6'h0C, at(orbit_number, 0, 0));
+    wait_present(6'h0C);
+    release_hold();
+    fill_orbit = orbit_number + 1;
+    fill_sent  = 0;
+    fill_taken = 0;
+  endtask
+
+  function automatic int next_orbit();
+    return clean_orbit(fill_orbit + fill_sent / 4 + 2);
+  endfunction
+
+  task automatic test_hysteresis();
+    logic [10:0] addresses [$];
+    logic [31:0] values [$];
+    ring_op_t    ops [$];
+    int          changes;
+    bit          previous;
+
+    watchdog(600000.0);
+    ring_period = 25.0;
+    chip_reset(500.0);
+
+    // [H1] reset values
+    addresses = '{REG_BUSY_THRESHOLD, REG_BUSY_HYSTERESIS};
+    ring_read(addresses, values);
+    if (values[0] != 32'd768 || values[1] != 32'd0) begin
+      fail($sformatf("[H1] after reset BUSY_THRESHOLD reads %0d and BUSY_HYSTERESIS %0d, expected 768 and 0",
+                     values[0], values[1]));
+    end
+    progress("[H1] BUSY_THRESHOLD reads 768 and BUSY_HYSTERESIS 0 after reset");
+
+    write_setting(REG_HARMONIC, 1024);
+    write_setting(REG_COINC_TIME, 16);
+    write_setting(REG_GATE_ENABLE, 32'hFF);
+    write_setting(REG_BUSY_THRESHOLD, 4);
+    for (int bucket = 100; bucket < 1024; bucket += 200) begin
+      write_bucket(bucket, 0, 31, 0);
+    end
+    open_fill_run(4);
+    progress("links 2 and 3 present, link 3 gates the drain of link 2");
+
+    // [H2] hysteresis at its reset value: busy exactly while the fill is above
+    // the threshold, so a hovering fill toggles it
+    changes = busy_changes;
+    check_fill(3, 1'b0, "[H2]");
+    check_fill(4, 1'b0, "[H2]");
+    check_fill(5, 1'b1, "[H2]");
+    check_fill(4, 1'b0, "[H2]");
+    check_fill(5, 1'b1, "[H2]");
+    check_fill(4, 1'b0, "[H2]");
+    check_fill(3, 1'b0, "[H2]");
+    check_fill(6, 1'b1, "[H2]");
+    check_fill(0, 1'b0, "[H2]");
+    if (busy_changes - changes != 6) begin
+      fail($sformatf("[H2] busy changed %0d times over three crossings each way, expected 6", busy_changes - changes));
+    end
+    progress("[H2] with BUSY_HYSTERESIS at its reset value busy follows fill > 4 exactly, 6 edges");
+
+    // [H3] read-back of both registers, each write decoded to its own address
+    ops.delete();
+    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'hFFFF_FFFF, 0));
+    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h7FF));
+    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'd4));
+    ops.push_back(op(1, REG_BUSY_THRESHOLD, 32'hFFFF_F2AA, 0));
+    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h7FF));
+    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'h2AA));
+    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'h0000_0555, 0));
+    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h555));
+    ops.push_back(op(0, REG_BUSY_THRESHOLD, 0, 32'h2AA));
+    ops.push_back(op(1, REG_GATE_ENABLE, 32'hFF, 0));
+    ops.push_back(op(1, 11'h407, 32'h0000_0123, 0));
+    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h555));
+    ops.push_back(op(0, 11'h407, 0, 32'h0));
+    ops.push_back(op(1, REG_BUSY_HYSTERESIS, 32'h0000_02AB, 0));
+    ops.push_back(op(0, REG_BUSY_HYSTERESIS, 0, 32'h2AB));
+    ops.push_back(op(0, REG_GATE_ENABLE, 0, 32'hFF));
+    ring_sequence(ops, "[H3] BUSY_HYSTERESIS read-back");
+    write_setting(REG_BUSY_THRESHOLD, 4);
+    write_setting(REG_BUSY_HYSTERESIS, 2);
+    progress("[H3] 0x406 reads back 11 bits, and writes to 0x405, 0x406, 0x404 and 0x407 change only their own register");
+
+    // [H4] rising through the threshold at a hysteresis of 2: the release mark
+    // plays no part while the link is not busy
+    check_fill(2, 1'b0, "[H4]");
+    check_fill(3, 1'b0, "[H4]");
+    check_fill(4, 1'b0, "[H4]");
+    check_fill(5, 1'b1, "[H4]");
+    progress("[H4] threshold 4, hysteresis 2: busy low at fills 2 to 4, high at 5");
+
+    // [H5] a fill hovering at the threshold leaves busy alone
+    changes = busy_changes;
+    check_fill(4, 1'b1, "[H5]");
+    check_fill(5, 1'b1, "[H5]");
+    check_fill(4, 1'b1, "[H5]");
+    check_fill(3, 1'b1, "[H5]");
+    check_fill(4, 1'b1, "[H5]");
+    check_fill(5, 1'b1, "[H5]");
+    check_fill(3, 1'b1, "[H5]");
+    if (busy_changes != changes) begin
+      fail($sformatf("[H5] busy toggled %0d times while the fill hovered between 3 and 5", busy_changes - changes));
+    end
+    progress("[H5] fill hovering between 3 and 5 kept busy high without an edge");
+
+    // [H6] falling to the release mark, then rising again from below it
+    check_fill(3, 1'b1, "[H6]");
+    check_fill(2, 1'b0, "[H6]");
+    check_fill(1, 1'b0, "[H6]");
+    check_fill(0, 1'b0, "[H6]");
+    check_fill(3, 1'b0, "[H6]");
+    check_fill(4, 1'b0, "[H6]");
+    check_fill(5, 1'b1, "[H6]");
+    progress("[H6] busy high at fill 3 (mark + 1), low at 2 (the mark) and below, and low again up to the threshold");
+
+    // [H7] hysteresis one below the threshold: release mark 1
+    check_fill(3, 1'b1, "[H7]");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 3, 1'b1, "[H7] hysteresis 3 written at fill 3");
+    check_fill(2, 1'b1, "[H7]");
+    check_fill(1, 1'b0, "[H7]");
+    check_fill(4, 1'b0, "[H7]");
+    check_fill(5, 1'b1, "[H7]");
+    progress("[H7] threshold 4, hysteresis 3: busy until fill 1");
+
+    // [H8] hysteresis equal to the threshold: busy until empty
+    write_busy_setting(REG_BUSY_HYSTERESIS, 4, 1'b1, "[H8] hysteresis 4 written at fill 5");
+    check_fill(1, 1'b1, "[H8]");
+    check_fill(0, 1'b0, "[H8]");
+    check_fill(4, 1'b0, "[H8]");
+    check_fill(5, 1'b1, "[H8]");
+    progress("[H8] threshold 4, hysteresis 4: busy until the SRAM is empty");
+
+    // [H9] hysteresis above the threshold: busy until empty
+    write_busy_setting(REG_BUSY_HYSTERESIS, 5, 1'b1, "[H9] hysteresis 5 written at fill 5");
+    check_fill(1, 1'b1, "[H9]");
+    check_fill(0, 1'b0, "[H9]");
+    check_fill(4, 1'b0, "[H9]");
+    check_fill(5, 1'b1, "[H9]");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 32'h7FF, 1'b1, "[H9] hysteresis 2047 written at fill 5");
+    check_fill(1, 1'b1, "[H9]");
+    check_fill(0, 1'b0, "[H9]");
+    progress("[H9] threshold 4, hysteresis 5 and 2047: busy until the SRAM is empty");
+
+    // [H10] hysteresis writes while busy and while not busy
+    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b0, "[H10] hysteresis 2 written at fill 0");
+    check_fill(5, 1'b1, "[H10]");
+    check_fill(3, 1'b1, "[H10]");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 1, 1'b0, "[H10] hysteresis 1 written while busy at fill 3 (new mark 3)");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 3, 1'b0, "[H10] hysteresis 3 written while not busy at fill 3");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 0, 1'b0, "[H10] hysteresis 0 written while not busy at fill 3");
+    check_fill(5, 1'b1, "[H10]");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b1, "[H10] hysteresis 2 written while busy at fill 5 (new mark 2)");
+    check_fill(4, 1'b1, "[H10]");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 1, 1'b1, "[H10] hysteresis 1 written while busy at fill 4 (new mark 3)");
+    write_busy_setting(REG_BUSY_HYSTERESIS, 0, 1'b0, "[H10] hysteresis 0 written while busy at fill 4 (new mark 4)");
+    progress("[H10] a hysteresis write ends busy in time at or below the new mark, keeps it above, and leaves an idle link alone");
+
+    // [H11] threshold writes while busy and while not busy
+    write_busy_setting(REG_BUSY_HYSTERESIS, 2, 1'b0, "[H11] hysteresis 2 written at fill 4");
+    check_fill(5, 1'b1, "[H11]");
+    write_busy_setting(REG_BUSY_THRESHOLD, 6, 1'b1, "[H11] threshold 6 written while busy at fill 5 (new mark 4)");
+    check_fill(4, 1'b0, "[H11]");
+    write_busy_setting(REG_BUSY_THRESHOLD, 4, 1'b0, "[H11] threshold 4 written while not busy at fill 4");
+    write_busy_setting(REG_BUSY_THRESHOLD, 3, 1'b1, "[H11] threshold 3 written while not busy at fill 4");
+    write_busy_setting(REG_BUSY_THRESHOLD, 7, 1'b0, "[H11] threshold 7 written while busy at fill 4 (new mark 5)");
+    write_busy_setting(REG_BUSY_THRESHOLD, 3, 1'b1, "[H11] threshold 3 written while not busy at fill 4");
+    write_busy_setting(REG_BUSY_THRESHOLD, 2, 1'b1, "[H11] threshold 2 written while busy at fill 4 (new mark 0)");
+    check_fill(1, 1'b1, "[H11]");
+    check_fill(0, 1'b0, "[H11]");
+    write_busy_setting(REG_BUSY_THRESHOLD, 4, 1'b0, "[H11] threshold 4 written at fill 0");
+    progress("[H11] a threshold write keeps busy above the new mark, ends it in time at or below, and raises it above a lower threshold");
+
+    // [H12] run arm while busy keeps the state
+    check_fill(5, 1'b1, "[H12]");
+    check_fill(3, 1'b1, "[H12]");
+    model.merge_until(merge_horizon());
+    previous = busy;
+    changes = busy_changes;
+    write_control(6'h0C, 1'b0, 1'b1, 1'b0, 1'b1);
+    judge_write(previous, changes, 1'b1, "[H12] run arm while busy at fill 3");
+    check_fill(2, 1'b0, "[H12]");
+    check_fill(4, 1'b0, "[H12]");
+    model.merge_until(merge_horizon());
+    previous = busy;
+    changes = busy_changes;
+    write_control(6'h0C, 1'b0, 1'b1, 1'b0, 1'b1);
+    judge_write(previous, changes, 1'b0, "[H12] run arm while not busy at fill 4");
+    check_fill(5, 1'b1, "[H12]");
+    progress("[H12] a run arm left busy high at fill 3 and low at fill 4, and the mark still applied");
+
+    close_links(fill_time(fill_sent, 10));
+    fill_taken = fill_sent;
+    wait_links_sent();
+    wait_output("[H12] hysteresis run");
+    progress("records of the hysteresis run matched the model on the output port");
+
+    // [H13] disabling a busy link ends busy, and the link comes back not busy
+    fill_orbit = next_orbit();
+    fill_sent  = 0;
+    fill_taken = 0;
+    check_fill(5, 1'b1, "[H13]");
+    previous = busy;
+    changes = busy_changes;
+    write_control(6'h08, 1'b0, 1'b0, 1'b1);
+    fill_taken = fill_sent;
+    judge_write(previous, changes, 1'b0, "[H13] link 2 disabled while busy");
+    open_fill_run(next_orbit());
+    check_fill(3, 1'b0, "[H13] after the enable");
+    check_fill(4, 1'b0, "[H13] after the enable");
+    check_fill(5, 1'b1, "[H13] after the enable");
+    close_links(fill_time(fill_sent, 10));
+    fill_taken = fill_sent;
+    wait_links_sent();
+    wait_output("[H13] after the enable");
+    progress("[H13] disabling a busy link dropped busy in time, and after the enable the link was not busy at fills 3 and 4");
+
+    // [H14] core reset while busy clears the state and both registers
+    fill_orbit = next_orbit();
+    fill_sent  = 0;
+    fill_taken = 0;
+    check_fill(5, 1'b1, "[H14]");
+    chip_reset(400.0);
+    #200;
+    if (busy !== 1'b0) begin
+      fail($sformatf("[H14] busy is %b after the core reset with every link disabled", busy));
+    end
+    addresses = '{REG_BUSY_THRESHOLD, REG_BUSY_HYSTERESIS};
+    ring_read(addresses, values);
+    if (values[0] != 32'd768 || values[1] != 32'd0) begin
+      fail($sformatf("[H14] after a reset in a run BUSY_THRESHOLD reads %0d and BUSY_HYSTERESIS %0d, expected 768 and 0",
+                     values[0], values[1]));
+    end
+    progress("[H14] core reset while busy: busy high in reset, low after it, registers back at 768 and 0");
+  endtask
+
   //--------------------------------------------------------------------
   // run selection
 
@@ -2155,6 +2515,7 @@ module bivalve_roc_tb;
       "deframer": test_deframer();
       "ring": test_ring();
       "resets": test_resets();
+      "hysteresis": test_hysteresis();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_pass();
diff --git a/tb/roc_model.sv b/tb/roc_model.sv
index 0ffc859..949bd65 100644
--- a/tb/roc_model.sv
+++ b/tb/roc_model.sv
@@ -39,6 +39,8 @@ package roc_model_pkg;
     logic [31:0] table_word    [1024];
     bit          table_written [1024];
     bit          hold;
+    int          busy_threshold;
+    int          busy_hysteresis;
 
     // links
     bit          enabled           [LINKS];
@@ -51,6 +53,7 @@ package roc_model_pkg;
     int          bad_run           [LINKS];
     longint      join_after        [LINKS];
     item_list    pending           [LINKS];
+    bit          busy              [LINKS];
 
     // merge
     bit          high_valid;
@@ -107,8 +110,11 @@ package roc_model_pkg;
       gate_enable = 8'hFF;
       start_orbit = 9'd0;
       hold        = 1'b0;
+      busy_threshold  = 768;
+      busy_hysteresis = 0;
       for (int link = 0; link < LINKS; link++) begin
         enabled[link]           = 1'b0;
+        busy[link]              = 1'b0;
         locked[link]            = 1'b0;
         present[link]           = 1'b0;
         leaving[link]           = 1'b0;
@@ -126,16 +132,21 @@ package roc_model_pkg;
       clear_counters();
     endfunction
 
-    // Arm the run. The buffers must hold no record, because arm keeps them.
-    function void arm();
+    // Arm the run. The buffers must hold no record, because arm keeps them,
+    // unless the caller keeps them too; their markers are dropped either way.
+    function void arm(bit keep_records = 1'b0);
       for (int link = 0; link < LINKS; link++) begin
         foreach (pending[link].items[index]) begin
-          if (!pending[link].items[index].marker) begin
+          if (!pending[link].items[index].marker && !keep_records) begin
             fail($sformatf("bench: run armed with records of link %0d still buffered", link));
           end
         end
         buffered = pending[link];
-        buffered.items.delete();
+        for (int index = buffered.items.size() - 1; index >= 0; index--) begin
+          if (buffered.items[index].marker) begin
+            buffered.items.delete(index);
+          end
+        end
         predecessor_valid[link] = 1'b0;
         filter_open[link]       = 1'b0;
         join_after[link]        = -1;
@@ -155,6 +166,26 @@ package roc_model_pkg;
       end
     endfunction
 
+    // release mark of a busy link
+    function int busy_release();
+      return (busy_hysteresis < busy_threshold) ? busy_threshold - busy_hysteresis : 0;
+    endfunction
+
+    // Judge a link's busy state against the hits in its SRAM, as the link
+    // does every cycle.
+    function void judge_busy(int link, int fill);
+      busy[link] = enabled[link] && fill > (busy[link] ? busy_release() : busy_threshold);
+    endfunction
+
+    function bit busy_pin();
+      for (int link = 0; link < LINKS; link++) begin
+        if (enabled[link] && busy[link]) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     function void write_table(int bucket, logic [31:0] word);
       table_word[bucket]    = word;
       table_written[bucket] = 1'b1;
@@ -183,6 +214,7 @@ package roc_model_pkg;
         end
         buffered = pending[link];
         buffered.items.delete();
+        busy[link]              = 1'b0;
         locked[link]            = 1'b0;
         present[link]           = 1'b0;
         leaving[link]           = 1'b0;
diff --git a/tb/roc_tb_pkg.sv b/tb/roc_tb_pkg.sv
index 60162ed..7c97adf 100644
--- a/tb/roc_tb_pkg.sv
+++ b/tb/roc_tb_pkg.sv
@@ -18,6 +18,7 @@ package roc_tb_pkg;
   localparam logic [10:0] REG_HARMONIC        = 11'h403;
   localparam logic [10:0] REG_GATE_ENABLE     = 11'h404;
   localparam logic [10:0] REG_BUSY_THRESHOLD  = 11'h405;
+  localparam logic [10:0] REG_BUSY_HYSTERESIS = 11'h406;
   localparam logic [10:0] REG_STATUS          = 11'h408;
   localparam logic [10:0] REG_ORBIT_COUNT     = 11'h409;
   localparam logic [10:0] REG_MERGE_RECORDS   = 11'h40A;
diff --git a/tests/model/test_bivalve_model.py b/tests/model/test_bivalve_model.py
index f799f4c..0ee2e5f 100644
--- a/tests/model/test_bivalve_model.py
+++ b/tests/model/test_bivalve_model.py
@@ -408,3 +408,92 @@ def test_s5_hunt_after_unlock_starts_a_round():
     kinds = [kind for kind, _ in entries]
     assert kinds == ["lock", "hit"] + ["frame_error"] * 3 + ["unlock", "lock"] + ["hit"] * 3
     assert deframer.lock_position == bm.FRAME_NIBBLES - 1
+
+
+# busy hysteresis: link 0 holds hits, and markers of link 1 release them one
+# at a time, so the fill is the hits held beyond the six of the head
+class FillDriver:
+    def __init__(self, **settings):
+        self.model = run(open_run([0, 1], 1), **settings)
+        self.sent = 0
+        self.taken = 0
+
+    def step(self, step):
+        self.model.apply(step)
+        return self.model
+
+    def fill_to(self, target):
+        held = target + bm.HEAD_RECORDS if target > 0 else min(self.sent - self.taken, bm.HEAD_RECORDS)
+        while self.sent - self.taken < held:
+            self.step(hit(0, 1 + self.sent % 200, 5, 2 + self.sent // 4, 100 + 200 * (self.sent % 4), 5, 9))
+            self.sent += 1
+        while self.sent - self.taken > held:
+            self.step(marker(1, 2 + self.taken // 4, 100 + 200 * (self.taken % 4), 6))
+            self.taken += 1
+        assert self.model.links[0].fill() == target
+        return self.model.busy
+
+    def write(self, address, value):
+        return self.step({"event": "write", "address": address, "value": value}).busy
+
+
+def test_busy_registers_read_back():
+    model = bm.BivalveModel()
+    assert model.read_register(0x405) == 768
+    assert model.read_register(0x406) == 0
+    model.write_register(0x406, 0xFFFFFFFF)
+    assert model.read_register(0x406) == 0x7FF
+    assert model.read_register(0x405) == 768
+    model.write_register(0x405, 0x2AA)
+    model.write_register(0x407, 0x123)
+    assert model.read_register(0x406) == 0x7FF
+    assert model.read_register(0x405) == 0x2AA
+    assert model.read_register(0x407) == 0
+
+
+def test_busy_without_hysteresis_follows_threshold():
+    driver = FillDriver(busy_threshold=4)
+    assert [driver.fill_to(fill) for fill in (3, 4, 5, 4, 5, 4, 6, 0)] == [
+        False, False, True, False, True, False, True, False]
+
+
+def test_busy_hovering_fill_keeps_busy():
+    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
+    assert [driver.fill_to(fill) for fill in (4, 5, 4, 3, 4, 5, 3, 2, 3, 4, 5)] == [
+        False, True, True, True, True, True, True, False, False, False, True]
+
+
+@pytest.mark.parametrize("hysteresis, mark", [(0, 4), (1, 3), (3, 1), (4, 0), (5, 0), (2047, 0)])
+def test_busy_ends_at_release_mark(hysteresis, mark):
+    driver = FillDriver(busy_threshold=4, busy_hysteresis=hysteresis)
+    assert driver.fill_to(5)
+    for fill in range(4, mark, -1):
+        assert driver.fill_to(fill), f"busy ended at fill {fill}"
+    assert not driver.fill_to(mark)
+
+
+def test_busy_register_writes_while_busy():
+    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
+    assert driver.fill_to(5)
+    assert driver.fill_to(3)
+    assert not driver.write(0x406, 1)
+    assert not driver.write(0x406, 3)
+    assert not driver.write(0x406, 2)
+    assert driver.fill_to(5)
+    assert driver.write(0x405, 6)
+    assert not driver.fill_to(4)
+    assert driver.write(0x405, 3)
+    assert not driver.write(0x405, 7)
+    assert driver.write(0x405, 2)
+    assert driver.fill_to(1)
+    assert not driver.fill_to(0)
+
+
+def test_busy_cleared_by_disable_and_kept_by_arm():
+    driver = FillDriver(busy_threshold=4, busy_hysteresis=2)
+    assert driver.fill_to(5)
+    assert driver.fill_to(3)
+    assert driver.step(control(3, arm=1)).busy
+    assert not driver.step(control(1)).busy
+    assert not driver.model.links[1].busy
+    assert driver.model.status()["busy"] is False
diff --git a/tests/unit/busy_limit_tb.sv b/tests/unit/busy_limit_tb.sv
new file mode 100644
index 0000000..61c626b
--- /dev/null
+++ b/tests/unit/busy_limit_tb.sv
@@ -0,0 +1,254 @@
+// Busy threshold and release mark testbench
+
+`timescale 1ns/1ps
+
+module busy_limit_tb;
+  import roc_pkg::*;
+
+  localparam logic [10:0] BUSY_THRESHOLD = 11'h405;
+  localparam logic [10:0] BUSY_HYSTERESIS = 11'h406;
+  localparam int RANDOM_HYSTERESES = 200;
+  localparam int RANDOM_THRESHOLDS = 12;
+
+  // clock
+  logic clk = 1'b0;
+
+  always #5 clk = !clk;
+
+  // device under test
+  logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
+  logic        orbit = 1'b0;
+  logic        frame_toggle = 1'b0;
+  logic [43:0] frame = '0;
+  logic [31:0] result;
+  settings_t   settings;
+  logic        run_arm;
+  logic        table_request;
+  logic        table_write;
+  logic [9:0]  table_address;
+  logic [31:0] table_write_data;
+  logic        table_done = 1'b0;
+  logic [31:0] table_read_data = '0;
+  logic [5:0]  link_locked = '0;
+  logic [5:0]  link_present = '0;
+  logic [5:0]  link_busy = '0;
+  logic [LINK_COUNTS-1:0] link_counts [NUM_LINKS];
+  logic [CHIP_COUNTS-1:0] chip_counts = '0;
+  logic        fifo_nonempty = 1'b0;
+  logic        busy;
+
+  initial begin
+    for (int link = 0; link < NUM_LINKS; link++) begin
+      link_counts[link] = '0;
+    end
+  end
+
+  config_regs u_regs (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .orbit            (orbit),
+    .frame_toggle     (frame_toggle),
+    .frame            (frame),
+    .result           (result),
+    .settings         (settings),
+    .run_arm          (run_arm),
+    .table_request    (table_request),
+    .table_write      (table_write),
+    .table_address    (table_address),
+    .table_write_data (table_write_data),
+    .table_done       (table_done),
+    .table_read_data  (table_read_data),
+    .link_locked      (link_locked),
+    .link_present     (link_present),
+    .link_busy        (link_busy),
+    .link_counts      (link_counts),
+    .chip_counts      (chip_counts),
+    .fifo_nonempty    (fifo_nonempty),
+    .busy             (busy)
+  );
+
+  // bookkeeping
+  int errors = 0;
+  int test_errors = 0;
+  int tests_passed = 0;
+  int tests_failed = 0;
+  int checks = 0;
+  int equal_checks = 0;
+  int clamp_checks = 0;
+  int writes = 0;
+  string test_name = "";
+
+  task automatic fail(input string message);
+    errors++;
+    test_errors++;
+    if (errors <= 30) begin
+      $display("ERROR %0t [%s] %s", $time, test_name, message);
+    end
+  endtask
+
+  task automatic begin_test(input string name);
+    test_name = name;
+    test_errors = 0;
+    $display("%0t test %s", $time, name);
+  endtask
+
+  task automatic end_test();
+    if (test_errors == 0) begin
+      tests_passed++;
+      $display("%0t test %s passed", $time, test_name);
+    end else begin
+      tests_failed++;
+      $display("%0t test %s FAILED with %0d errors", $time, test_name, test_errors);
+    end
+  endtask
+
+  // Present a write frame and toggle, as the ring does on a load. The frame
+  // stays put until the next write, and the wait covers the toggle's
+  // synchronizer, the execution and the register update.
+  task automatic register_write(input logic [10:0] address, input logic [10:0] value);
+    logic [31:0] data;
+    data = $urandom;
+    data[10:0] = value;
+    @(negedge clk);
+    frame = {1'b1, address, data};
+    frame_toggle = !frame_toggle;
+    writes++;
+    repeat (8) @(negedge clk);
+  endtask
+
+  // compare the settings with the written registers
+  task automatic check_release(input int threshold, input int hysteresis);
+    int expected;
+    expected = (hysteresis < threshold) ? threshold - hysteresis : 0;
+    checks++;
+    if (hysteresis == threshold) begin
+      equal_checks++;
+    end
+    if (hysteresis >= threshold) begin
+      clamp_checks++;
+    end
+    if (settings.busy_threshold !== 11'(threshold)) begin
+      fail($sformatf("threshold %0d hysteresis %0d: busy_threshold %0d", threshold, hysteresis, settings.busy_threshold));
+    end
+    if (settings.busy_release !== 11'(expected)) begin
+      fail($sformatf("threshold %0d hysteresis %0d: busy_release %0d, expected %0d",
+                     threshold, hysteresis, settings.busy_release, expected));
+    end
+  endtask
+
+  // tests
+  task automatic test_reset_values();
+    begin_test("reset values");
+    check_release(768, 0);
+    end_test();
+  endtask
+
+  task automatic test_zero_hysteresis(input string name);
+    begin_test(name);
+    for (int threshold = 0; threshold < 2048; threshold++) begin
+      register_write(BUSY_THRESHOLD, 11'(threshold));
+      check_release(threshold, 0);
+      if (threshold % 256 == 255) begin
+        $display("%0t   thresholds 0 to %0d checked", $time, threshold);
+      end
+    end
+    end_test();
+  endtask
+
+  task automatic test_hysteresis();
+    int hystereses [$];
+    int thresholds [$];
+    int fixed_thresholds [$];
+    begin_test("release mark against hysteresis");
+
+    // pick the hysteresis values
+    hystereses = '{0, 1, 2, 1023, 1024, 2046, 2047};
+    for (int n = 0; n < RANDOM_HYSTERESES; n++) begin
+      hystereses.push_back($urandom_range(0, 2047));
+    end
+
+    // pick the thresholds shared by every hysteresis value
+    fixed_thresholds = '{0, 1, 2, 768, 1023, 1024, 1025, 2047};
+    for (int n = 0; n < RANDOM_THRESHOLDS; n++) begin
+      fixed_thresholds.push_back($urandom_range(0, 2047));
+    end
+
+    for (int index = 0; index < hystereses.size(); index++) begin
+      int hysteresis;
+      hysteresis = hystereses[index];
+
+      // add thresholds just below, at and just above the hysteresis
+      thresholds = fixed_thresholds;
+      for (int offset = -1; offset <= 1; offset++) begin
+        if (hysteresis + offset >= 0 && hysteresis + offset <= 2047) begin
+          thresholds.push_back(hysteresis + offset);
+        end
+      end
+      thresholds.shuffle();
+
+      // Alternate the order of the two writes, so that the release mark is
+      // seen to follow a change of either register.
+      if (index % 2 == 0) begin
+        register_write(BUSY_HYSTERESIS, 11'(hysteresis));
+        foreach (thresholds[n]) begin
+          register_write(BUSY_THRESHOLD, 11'(thresholds[n]));
+          check_release(thresholds[n], hysteresis);
+        end
+      end else begin
+        foreach (thresholds[n]) begin
+          register_write(BUSY_THRESHOLD, 11'(thresholds[n]));
+          register_write(BUSY_HYSTERESIS, 11'(hysteresis));
+          check_release(thresholds[n], hysteresis);
+          register_write(BUSY_HYSTERESIS, 11'($urandom_range(0, 2047)));
+        end
+      end
+      if (index % 25 == 24) begin
+        $display("%0t   %0d of %0d hysteresis values checked", $time, index + 1, hystereses.size());
+      end
+    end
+
+    // return to release 1.0 behavior
+    register_write(BUSY_HYSTERESIS, 11'd0);
+    end_test();
+  endtask
+
+  // watchdog
+  initial begin
+    #20ms;
+    $display("ERROR watchdog");
+    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
+    $error("watchdog expired");
+    $finish;
+  end
+
+  initial begin
+    int seed;
+    if ($value$plusargs("seed=%d", seed)) begin
+      void'($urandom(seed));
+    end
+
+    // reset
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    test_reset_values();
+    test_zero_hysteresis("release equals threshold at reset hysteresis");
+    test_hysteresis();
+    test_zero_hysteresis("release equals threshold after hysteresis cleared");
+
+    $display("writes %0d, checks %0d, hysteresis equal to threshold %0d, clamped to 0 %0d",
+             writes, checks, equal_checks, clamp_checks);
+    if (errors != 0 && tests_failed == 0) begin
+      tests_failed++;
+    end
+    if (tests_failed != 0) begin
+      $error("unit tests failed");
+    end
+    $display("%0d passed, %0d failed", tests_passed, tests_failed);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
index 49c748f..eed155f 100644
--- a/tests/unit/config_tb.sv
+++ b/tests/unit/config_tb.sv
@@ -11,6 +11,7 @@ module config_tb;
   localparam logic [10:0] HARMONIC       = 11'h403;
   localparam logic [10:0] GATE_ENABLE    = 11'h404;
   localparam logic [10:0] BUSY_THRESHOLD = 11'h405;
+  localparam logic [10:0] BUSY_HYSTERESIS = 11'h406;
   localparam logic [10:0] STATUS         = 11'h408;
   localparam logic [10:0] ORBIT_COUNT    = 11'h409;
   localparam logic [10:0] CHIP_COUNTERS  = 11'h40A;
@@ -178,6 +179,7 @@ module config_tb;
   logic [10:0] model_harmonic;
   logic [7:0]  model_gate_enable;
   logic [10:0] model_busy_threshold;
+  logic [10:0] model_busy_hysteresis;
   logic [31:0] model_orbit_count;
   logic [31:0] model_chip_counter [CHIP_COUNTS];
   logic [15:0] model_link_counter [NUM_LINKS][LINK_COUNTS];
@@ -207,6 +209,7 @@ module config_tb;
     model_harmonic = 11'd1024;
     model_gate_enable = 8'hFF;
     model_busy_threshold = 11'd768;
+    model_busy_hysteresis = 11'd0;
     model_orbit_count = '0;
     for (int n = 0; n < CHIP_COUNTS; n++) begin
       model_chip_counter[n] = '0;
@@ -233,6 +236,7 @@ module config_tb;
       HARMONIC:       value = 32'(model_harmonic);
       GATE_ENABLE:    value = 32'(model_gate_enable);
       BUSY_THRESHOLD: value = 32'(model_busy_threshold);
+      BUSY_HYSTERESIS: value = 32'(model_busy_hysteresis);
       STATUS:         value = {15'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
       ORBIT_COUNT:    value = model_orbit_count;
       default:        value = '0;
@@ -259,7 +263,9 @@ module config_tb;
       if (settings.link_enable !== model_link_enable || settings.merge_hold !== model_merge_hold ||
           settings.start_orbit !== model_start_orbit || settings.coinc_time !== model_coinc_time ||
           settings.harmonic !== model_harmonic || settings.gate_enable !== model_gate_enable ||
-          settings.busy_threshold !== model_busy_threshold) begin
+          settings.busy_threshold !== model_busy_threshold ||
+          settings.busy_release !== ((model_busy_hysteresis < model_busy_threshold) ?
+                                     model_busy_threshold - model_busy_hysteresis : 11'd0)) begin
         fail("settings differ from the model");
       end
       if (run_arm !== model_run_arm) begin
@@ -295,6 +301,7 @@ module config_tb;
               HARMONIC:       model_harmonic = executing.data[10:0];
               GATE_ENABLE:    model_gate_enable = executing.data[7:0];
               BUSY_THRESHOLD: model_busy_threshold = executing.data[10:0];
+              BUSY_HYSTERESIS: model_busy_hysteresis = executing.data[10:0];
               default: begin
               end
             endcase
@@ -475,6 +482,7 @@ module config_tb;
     read_expect(HARMONIC, 32'd1024);
     read_expect(GATE_ENABLE, 32'hFF);
     read_expect(BUSY_THRESHOLD, 32'd768);
+    read_expect(BUSY_HYSTERESIS, 32'd0);
     read_expect(ORBIT_COUNT, 32'd0);
     read_expect(CHIP_COUNTERS, 32'd0);
     read_expect(LINK_COUNTERS + 11'd47, 32'd0);
@@ -488,12 +496,14 @@ module config_tb;
     ring_write(HARMONIC, 32'hFFFF_FBE0);
     ring_write(GATE_ENABLE, 32'h1234_5696);
     ring_write(BUSY_THRESHOLD, 32'h0000_0401);
+    ring_write(BUSY_HYSTERESIS, 32'hFFFF_F9A5);
     ring_write(CONTROL, 32'hFFFF_FF6B);
     read_expect(START_ORBIT, 32'h1FF);
     read_expect(COINC_TIME, 32'h5A);
     read_expect(HARMONIC, 32'h3E0);
     read_expect(GATE_ENABLE, 32'h96);
     read_expect(BUSY_THRESHOLD, 32'h401);
+    read_expect(BUSY_HYSTERESIS, 32'h1A5);
     read_expect(CONTROL, 32'h6B);
     ring_write(CONTROL, 32'h0000_0015);
     read_expect(CONTROL, 32'h15);
@@ -512,11 +522,10 @@ module config_tb;
     ring_write(ORBIT_COUNT, 32'hFFFF_FFFF);
     ring_write(CHIP_COUNTERS + 11'd3, 32'hFFFF_FFFF);
     ring_write(LINK_COUNTERS + 11'd9, 32'hFFFF_FFFF);
-    ring_write(11'h406, 32'hFFFF_FFFF);
+    ring_write(11'h407, 32'hFFFF_FFFF);
     read_expect(ORBIT_COUNT, 32'd0);
     read_expect(CHIP_COUNTERS + 11'd3, 32'd0);
     read_expect(LINK_COUNTERS + 11'd9, 32'd0);
-    read_expect(11'h406, 32'd0);
     read_expect(11'h407, 32'd0);
     read_expect(11'h413, 32'd0);
     read_expect(11'h41F, 32'd0);
