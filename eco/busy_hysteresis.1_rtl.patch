diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 7c56f99..ba677ec 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -33,6 +33,7 @@ module config_regs
   localparam logic [10:0] ADDRESS_HARMONIC       = 11'h403;
   localparam logic [10:0] ADDRESS_GATE_ENABLE    = 11'h404;
   localparam logic [10:0] ADDRESS_BUSY_THRESHOLD = 11'h405;
+  localparam logic [10:0] ADDRESS_BUSY_HYSTERESIS = 11'h406;
   localparam logic [10:0] ADDRESS_STATUS         = 11'h408;
   localparam logic [10:0] ADDRESS_ORBIT_COUNT    = 11'h409;
   localparam logic [10:0] ADDRESS_CHIP_COUNTERS  = 11'h40A;
@@ -93,6 +94,7 @@ module config_regs
   logic write_harmonic;
   logic write_gate_enable;
   logic write_busy_threshold;
+  logic write_busy_hysteresis;
 
   assign table_access = execute && !command_address[10];
   assign register_write = execute && command_address[10] && command_write;
@@ -103,6 +105,7 @@ module config_regs
   assign write_harmonic = register_write && (command_address == ADDRESS_HARMONIC);
   assign write_gate_enable = register_write && (command_address == ADDRESS_GATE_ENABLE);
   assign write_busy_threshold = register_write && (command_address == ADDRESS_BUSY_THRESHOLD);
+  assign write_busy_hysteresis = register_write && (command_address == ADDRESS_BUSY_HYSTERESIS);
 
   // hold the settings
   logic [5:0]  link_enable;
@@ -112,6 +115,7 @@ module config_regs
   logic [10:0] harmonic;
   logic [7:0]  gate_enable;
   logic [10:0] busy_threshold;
+  logic [10:0] busy_hysteresis;
 
   assign settings.link_enable = link_enable;
   assign settings.merge_hold = merge_hold;
@@ -121,12 +125,16 @@ module config_regs
   assign settings.gate_enable = gate_enable;
   assign settings.busy_threshold = busy_threshold;
 
+  // release mark of a busy link
+  assign settings.busy_release = (busy_hysteresis < busy_threshold) ? busy_threshold - busy_hysteresis : 11'd0;
+
   logic control_clk;
   logic start_orbit_clk;
   logic coinc_time_clk;
   logic harmonic_clk;
   logic gate_enable_clk;
   logic busy_threshold_clk;
+  logic busy_hysteresis_clk;
 
   clock_gate u_control_gate (
     .clk         (clk),
@@ -220,6 +228,21 @@ module config_regs
     end
   end
 
+  clock_gate u_busy_hysteresis_gate (
+    .clk         (clk),
+    .enable      (write_busy_hysteresis),
+    .test_enable (scan_en),
+    .gated_clk   (busy_hysteresis_clk)
+  );
+
+  always_ff @(posedge busy_hysteresis_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_hysteresis <= '0;
+    end else begin
+      busy_hysteresis <= command_data[10:0];
+    end
+  end
+
   // arm a run
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -368,6 +391,9 @@ module config_regs
     if (command_address == ADDRESS_BUSY_THRESHOLD) begin
       read_value |= 32'(busy_threshold);
     end
+    if (command_address == ADDRESS_BUSY_HYSTERESIS) begin
+      read_value |= 32'(busy_hysteresis);
+    end
     if (command_address == ADDRESS_STATUS) begin
       read_value |= {15'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
     end
diff --git a/rtl/roc_core.sv b/rtl/roc_core.sv
index 4a9cadc..d5a4386 100644
--- a/rtl/roc_core.sv
+++ b/rtl/roc_core.sv
@@ -55,6 +55,7 @@ module roc_core
   logic [5:0]             link_present_flags;
   logic [5:0]             link_locked_flags;
   logic [5:0]             link_busy_flags;
+  logic [10:0]            busy_limit        [NUM_LINKS];
 
   logic      high_valid;
   roc_time_t high_time;
@@ -89,6 +90,10 @@ module roc_core
       .counts      (link_rx_counts[link])
     );
 
+    // A busy link is compared with the release mark, so that its own busy
+    // flop holds the hysteresis state.
+    assign busy_limit[link] = link_busy[link] ? settings.busy_release : settings.busy_threshold;
+
     link_buffer #(
       .LINK (3'(link))
     ) u_link_buffer (
@@ -96,7 +101,7 @@ module roc_core
       .rst_n          (core_rst_n),
       .enable         (settings.link_enable[link]),
       .run_arm        (run_arm),
-      .busy_threshold (settings.busy_threshold),
+      .busy_threshold (busy_limit[link]),
       .rec_valid      (link_rec_valid[link]),
       .rec_marker     (link_rec_marker[link]),
       .rec_data       (link_rec_data[link]),
diff --git a/rtl/roc_pkg.sv b/rtl/roc_pkg.sv
index 2f13100..cfc16f0 100644
--- a/rtl/roc_pkg.sv
+++ b/rtl/roc_pkg.sv
@@ -38,6 +38,7 @@ package roc_pkg;
     logic [10:0] harmonic;
     logic [7:0]  gate_enable;
     logic [10:0] busy_threshold;
+    logic [10:0] busy_release;
   } settings_t;
 
   // per-link counter pulses
