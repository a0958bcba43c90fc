--- a/rtl/rre_delivery.sv
+++ b/rtl/rre_delivery.sv
@@ -147,6 +147,27 @@
 
   assign entry_return = entry_valid & |(entry_onehot & returning);
   assign entry_returned = entry_return & ~return1_valid & flush_room;
+
+  // a read-back that has lost the return port to P3 for 16 cycles in a row makes mac_ready low for
+  // one cycle, as a drain that loses the egress write does, so that an idle slot reaches P3 and the
+  // read-back takes its place
+  logic       readback_lost;
+  logic [3:0] readback_lost_cycles;
+  logic       readback_starved;
+  logic       egress_starved;
+
+  assign readback_lost = entry_return & return1_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !readback_lost) begin
+      readback_lost_cycles <= 4'd0;
+    end else begin
+      readback_lost_cycles <= readback_lost_cycles + 4'd1;
+    end
+  end
+
+  assign readback_starved = readback_lost & (readback_lost_cycles == 4'(OP_WAIT_LIMIT - 1));
+  assign drain_starved = egress_starved | readback_starved;
   assign entry_take = egress_take | entry_returned;
   assign queue_return1_valid = return1_valid | entry_returned;
   assign queue_return1_handle = return1_valid ? return1_handle : entry_word[HANDLE_BITS-1:0];
@@ -166,7 +187,7 @@
     .entry_word             (entry_word),
     .entry_take             (egress_take),
     .entry_returned         (entry_returned),
-    .drain_starved          (drain_starved),
+    .drain_starved          (egress_starved),
     .egress_room            (egress_room),
     .delivery_bearer        (delivery_bearer),
     .delivery_rx_deliv_high (delivery_rx_deliv_high),
