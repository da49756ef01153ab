diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index aaad342..bc2d43d 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -1128,4 +1128,21 @@ module rtp_admit
     .blk_borrow_func (blk_borrow_func)
   );
 
+  // probe registers for the change-order edit, never built into the block
+  (* keep *) logic probe_credit_ok;
+  (* keep *) logic probe_sc_ok;
+  (* keep *) logic probe_credit_blocked;
+  (* keep *) logic probe_credit_beside;
+  (* keep *) logic probe_need_none;
+  (* keep *) logic probe_hold_other;
+
+  always_ff @(posedge clk) begin
+    probe_credit_ok <= sc_ok && !credit_blocked;
+    probe_sc_ok <= sc_ok;
+    probe_credit_blocked <= credit_blocked;
+    probe_credit_beside <= credit_beside;
+    probe_need_none <= (shared_need == '0);
+    probe_hold_other <= blk_credit && (blk_credit_func != func3);
+  end
+
 endmodule
diff --git a/rtl/rtp_defer.sv b/rtl/rtp_defer.sv
index 5c58788..f49c31a 100644
--- a/rtl/rtp_defer.sv
+++ b/rtl/rtp_defer.sv
@@ -1055,4 +1055,15 @@ module rtp_defer
     end
   end
 
+  // probe registers for the change-order edit, never built into the block
+  (* keep *) logic probe_scan_high;
+  (* keep *) logic probe_token_high;
+  (* keep *) logic [11:0] probe_pool;
+
+  always_ff @(posedge clk) begin
+    probe_scan_high <= scan_a[12];
+    probe_token_high <= token_amount[TOKEN_SHARED][12];
+    probe_pool <= sc_free;
+  end
+
 endmodule
