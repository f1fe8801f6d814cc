diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -368,6 +368,19 @@
     end
   end
 
+  // record each link's busy history
+  // A link busy in the cycle of the run arm keeps its bit, so that a run
+  // never starts with a busy link reported clean.
+  logic [5:0] busy_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      busy_seen <= '0;
+    end else begin
+      busy_seen <= link_busy | (busy_seen & ~{6{run_arm}});
+    end
+  end
+
   // select read data
   logic [31:0] read_value;
 
@@ -395,7 +408,7 @@
       read_value |= 32'(busy_hysteresis);
     end
     if (command_address == ADDRESS_STATUS) begin
-      read_value |= {15'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
+      read_value |= {2'd0, busy_seen, 7'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
     end
     if (command_address == ADDRESS_ORBIT_COUNT) begin
       read_value |= orbit_count;
