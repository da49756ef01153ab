diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index aaad342..99d5cc7 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -1128,4 +1128,11 @@ module rtp_admit
     .blk_borrow_func (blk_borrow_func)
   );
 
+  // probe register for the change-order edit, never built into the block
+  (* keep *) logic probe_credit_ok;
+
+  always_ff @(posedge clk) begin
+    probe_credit_ok <= sc_ok && !credit_blocked;
+  end
+
 endmodule
