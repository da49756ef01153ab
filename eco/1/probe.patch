diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index 969fc8a..9cc5d61 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -1102,4 +1102,17 @@ module rtp_admit
     .blk_borrow_func (blk_borrow_func)
   );
 
+  // probe registers for the change-order edit, never built into the block
+  (* keep *) logic signed [13:0] probe_excess;
+  (* keep *) logic [11:0]        probe_avail;
+  (* keep *) logic               probe_o3;
+  (* keep *) logic               probe_room_ge;
+
+  always_ff @(posedge clk) begin
+    probe_excess <= excess;
+    probe_avail <= sc_avail;
+    probe_o3 <= (12'(credits3) <= sc_avail);
+    probe_room_ge <= (room >= $signed({7'd0, credits3}));
+  end
+
 endmodule
diff --git a/rtl/rtp_defer.sv b/rtl/rtp_defer.sv
index 507839c..9b2ca4a 100644
--- a/rtl/rtp_defer.sv
+++ b/rtl/rtp_defer.sv
@@ -840,4 +840,11 @@ module rtp_defer
     end
   end
 
+  // probe register for the change-order edit, never built into the block
+  (* keep *) logic [12:0] probe_scan_a;
+
+  always_ff @(posedge clk) begin
+    probe_scan_a <= scan_a;
+  end
+
 endmodule
