diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index 969fc8a..3a64737 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -671,14 +671,18 @@ module rtp_admit
   assign sc_avail = sc_free + (rel_valid ? 12'(rel_shared_credits) : 12'd0);
   assign st_avail = st_free + 10'(rel_valid && rel_shared_tag);
   // The shared part is clamp(excess - released, 0, credits), where excess is
-  // the credits beyond the reservation room. Comparing excess with the pool
-  // plus both releases keeps the clamp off the shared-credit loop.
-  logic signed [13:0] excess;
+  // the credits beyond the reservation room. A draw with a shared part must
+  // leave more than SHARED_FLOOR credits free. The floor and the one credit
+  // of the strict compare are added to both registered excesses and to the
+  // credits, beside the three-operand sum, so the shared-credit loop keeps
+  // its length.
+  logic signed [13:0] excess_floor;
   logic [13:0]        sc_reach;
 
-  assign excess = ahead_granted ? excess_b3 : excess_a3;
+  assign excess_floor = ahead_granted ? (excess_b3 + 14'(SHARED_FLOOR + 1)) : (excess_a3 + 14'(SHARED_FLOOR + 1));
   assign sc_reach = 14'(sc_free) + (rel_valid ? 14'(rel_shared_credits) : 14'd0) + 14'(rel_here_credits);
-  assign sc_ok = (excess <= $signed(sc_reach)) || (12'(credits3) <= sc_avail);
+  assign sc_ok = (shared_need == '0) || (excess_floor <= $signed(sc_reach))
+                 || ((12'(credits3) + 12'(SHARED_FLOOR + 1)) <= sc_avail);
   assign st_ok = !shared_tag || (st_avail != '0);
   assign credit_blocked = blk_credit && (blk_credit_func != func3) && (shared_need != '0);
   assign tag_blocked = blk_tag && (blk_tag_func != func3) && shared_tag;
diff --git a/rtl/rtp_defer.sv b/rtl/rtp_defer.sv
index 507839c..6e1a2a8 100644
--- a/rtl/rtp_defer.sv
+++ b/rtl/rtp_defer.sv
@@ -524,8 +524,17 @@ module rtp_defer
   logic [TOKENS-1:0]       token_ready;
   logic [TOKENS-1:0]       token_release;
 
+  // The shared-credit wakes apply admission's floor, so that no woken head
+  // fails on it. The floor and the one credit of the strict compare go to
+  // the side of each compare that arrives early: the held token's amount, and
+  // the free count against the scanner's amount. The two forms differ only
+  // for an amount of zero, which no credit wait records.
+  logic [11:0] sc_above_floor;
+
+  assign sc_above_floor = (sc_free > 12'(SHARED_FLOOR)) ? (sc_free - 12'(SHARED_FLOOR + 1)) : '0;
+
   always_comb begin
-    token_cover[TOKEN_CREDIT] = (13'(sc_free) >= token_amount[TOKEN_CREDIT]);
+    token_cover[TOKEN_CREDIT] = (14'(sc_free) >= (14'(token_amount[TOKEN_CREDIT]) + 14'(SHARED_FLOOR + 1)));
     token_cover[TOKEN_TAG] = (st_free != '0);
     token_cover[TOKEN_BORROW] = (pool >= {3'd0, token_amount[TOKEN_BORROW], 4'd0});
     for (int k = 0; k < TOKENS; k++) begin
@@ -639,7 +648,7 @@ module rtp_defer
       WAKE_CREDIT: begin
         if (!token_active[TOKEN_CREDIT]) begin
           scan_take[TOKEN_CREDIT] = 1'b1;
-          scan_wake = (13'(sc_free) >= scan_a);
+          scan_wake = (13'(sc_above_floor) >= scan_a);
         end
       end
       WAKE_TAG: begin
diff --git a/rtl/rtp_pkg.sv b/rtl/rtp_pkg.sv
index 3014d0b..57c3e7e 100644
--- a/rtl/rtp_pkg.sv
+++ b/rtl/rtp_pkg.sv
@@ -111,4 +111,7 @@ package rtp_pkg;
   localparam int MIN_BURST_UNITS = 64;
   localparam int MIN_WEIGHT = 4096;
 
+  // floor of the shared credit pool
+  localparam int SHARED_FLOOR = 256;
+
 endpackage
