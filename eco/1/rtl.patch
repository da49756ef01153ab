diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index 08187ad..e25060e 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -682,25 +682,29 @@ module rtp_admit
   assign sc_avail = sc_free + (rel_valid ? 12'(rel_shared_credits) : 12'd0);
   assign st_avail = st_free + 10'(rel_valid && rel_shared_tag);
   // The shared part is clamp(excess - released, 0, credits), where excess is
-  // the credits beyond the reservation room. Comparing excess with the pool
-  // plus both releases keeps the clamp off the shared-credit loop.
+  // the credits beyond the reservation room. A draw with a shared part must
+  // leave more than SHARED_FLOOR credits free, so the floor and the one
+  // credit of the strict compare are added to the excess and to the credits.
   // The credit decision's operands (excess, sc_reach, sc_avail) and results
   // (sc_ok, credit_beside) are kept as nets, so that a change of the
   // decision on the laid-out netlist starts from them, whatever synthesis
   // makes of the logic around them.
   (* keep *) logic signed [13:0] excess;
   (* keep *) logic [13:0]        sc_reach;
+  logic signed [13:0] excess_floor;
 
   assign excess = ahead_granted ? excess_b3 : excess_a3;
+  assign excess_floor = excess + 14'(SHARED_FLOOR + 1);
   assign sc_reach = 14'(sc_free) + (rel_valid ? 14'(rel_shared_credits) : 14'd0) + 14'(rel_here_credits);
-  assign sc_ok = (excess <= $signed(sc_reach)) || (12'(credits3) <= sc_avail);
+  assign sc_ok = (shared_need == '0) || (excess_floor <= $signed(sc_reach))
+                 || ((12'(credits3) + 12'(SHARED_FLOOR + 1)) <= sc_avail);
   assign st_ok = !shared_tag || (st_avail != '0);
   // A draw beside a hold passes when it leaves the held part free.
   (* keep *) logic credit_beside;
   logic tag_beside;
 
-  assign credit_beside = ((excess + $signed({7'd0, blk_credit_amount})) <= $signed(sc_reach))
-                         || ((12'(credits3) + 12'(blk_credit_amount)) <= sc_avail);
+  assign credit_beside = ((excess_floor + $signed({7'd0, blk_credit_amount})) <= $signed(sc_reach))
+                         || ((12'(credits3) + 12'(SHARED_FLOOR + 1) + 12'(blk_credit_amount)) <= sc_avail);
   assign tag_beside = (st_avail > 10'd1);
   assign credit_blocked = blk_credit && (blk_credit_func != func3) && (shared_need != '0) && !credit_beside;
   assign tag_blocked = blk_tag && (blk_tag_func != func3) && shared_tag && !tag_beside;
diff --git a/rtl/rtp_defer.sv b/rtl/rtp_defer.sv
index b78bc4b..31fd14c 100644
--- a/rtl/rtp_defer.sv
+++ b/rtl/rtp_defer.sv
@@ -762,12 +762,21 @@ module rtp_defer
   logic [2:0] token_kind;
   logic       token_covered;
 
-  assign credit_live = (credit_window != '0) || (13'(sc_free) >= scan_a);
+  // The floor's 257 credits count against the part, as in admission. They
+  // come off the pool's register rather than onto the part, which arrives
+  // late through the record read.
+  logic        sc_above_floor;
+  logic [11:0] sc_beyond_floor;
+
+  assign sc_above_floor = (sc_free > 12'(SHARED_FLOOR));
+  assign sc_beyond_floor = sc_free - 12'(SHARED_FLOOR + 1);
+  assign credit_live = (credit_window != '0) || (sc_above_floor && (13'(sc_beyond_floor) >= scan_a));
   assign tag_live = (tag_window != '0) || (st_free != '0);
   assign scan_covered = (scan_kind == WAKE_CREDIT) ? credit_live : ((scan_kind == WAKE_TAG) ? tag_live : 1'b1);
 
   // the held head against the pool that it waits on
-  assign token_credit_live = (credit_window != '0) || (13'(sc_free) >= token_amount[TOKEN_SHARED]);
+  assign token_credit_live = (credit_window != '0)
+                             || (sc_above_floor && (13'(sc_beyond_floor) >= token_amount[TOKEN_SHARED]));
   assign token_kind = wait_kind[token_slot[TOKEN_SHARED]];
   assign token_covered = (!token_pools[POOL_CREDIT] || token_credit_live) && (!token_pools[POOL_TAG] || tag_live);
 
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
