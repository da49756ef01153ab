diff --git a/rtl/rtp_admit.sv b/rtl/rtp_admit.sv
index 3a64737..0030515 100644
--- a/rtl/rtp_admit.sv
+++ b/rtl/rtp_admit.sv
@@ -111,6 +111,7 @@ module rtp_admit
   logic [REQ_W-1:0]    rp_req;
   logic                blk_credit;
   logic [7:0]          blk_credit_func;
+  logic [6:0]          blk_credit_amount;
   logic                blk_tag;
   logic [7:0]          blk_tag_func;
   logic                blk_borrow;
@@ -684,7 +685,12 @@ module rtp_admit
   assign sc_ok = (shared_need == '0) || (excess_floor <= $signed(sc_reach))
                  || ((12'(credits3) + 12'(SHARED_FLOOR + 1)) <= sc_avail);
   assign st_ok = !shared_tag || (st_avail != '0);
-  assign credit_blocked = blk_credit && (blk_credit_func != func3) && (shared_need != '0);
+  // pass a draw that leaves the held part above the floor
+  logic beside_hold;
+
+  assign beside_hold = ((excess_floor + 14'(blk_credit_amount)) <= $signed(sc_reach))
+                       || ((12'(credits3) + 12'(SHARED_FLOOR + 1) + 12'(blk_credit_amount)) <= sc_avail);
+  assign credit_blocked = blk_credit && (blk_credit_func != func3) && (shared_need != '0) && !beside_hold;
   assign tag_blocked = blk_tag && (blk_tag_func != func3) && shared_tag;
   assign borrow_block = blk_borrow && (blk_borrow_func != func3);
 
@@ -1100,6 +1106,7 @@ module rtp_admit
     .rel_credits     (rel_credits),
     .blk_credit      (blk_credit),
     .blk_credit_func (blk_credit_func),
+    .blk_credit_amount (blk_credit_amount),
     .blk_tag         (blk_tag),
     .blk_tag_func    (blk_tag_func),
     .blk_borrow      (blk_borrow),
diff --git a/rtl/rtp_defer.sv b/rtl/rtp_defer.sv
index 6e1a2a8..459db39 100644
--- a/rtl/rtp_defer.sv
+++ b/rtl/rtp_defer.sv
@@ -58,6 +58,7 @@ module rtp_defer
   // shared draws held for one list
   output logic                 blk_credit,
   output logic [7:0]           blk_credit_func,
+  output logic [6:0]           blk_credit_amount,
   output logic                 blk_tag,
   output logic [7:0]           blk_tag_func,
   output logic                 blk_borrow,
@@ -410,9 +411,15 @@ module rtp_defer
     push.stamp = oc_stamp;
     push.bytes = 13'((18'(oc_shortfall) + 18'd15) >> 4);
     push.divisor = (oc_rate == '0) ? 16'd1 : oc_rate;
-    push.over = (oc_wake == WAKE_TICK) && ((oc_rate == '0) || ((push_numer >> 12) >= 18'(oc_rate)));
+    // A shared-credit wait carries the replay flag in the spare over bit.
+    push.over = (oc_wake == WAKE_TICK) ? ((oc_rate == '0) || ((push_numer >> 12) >= 18'(oc_rate))) : oc_replay;
     push.rem = 17'(push_numer[17:12]);
     push.work = push_numer[11:0];
+    if (oc_valid && oc_grant && oc_replay && oc_next_valid && (!stream_outcome || wake_q)) begin
+      push.valid = 1'b1;
+      push.slot = oc_next;
+      push.kind = WAKE_NOW;
+    end
     if (stream_end_yield) begin
       push.valid = 1'b1;
       push.slot = oc_next;
@@ -468,7 +475,7 @@ module rtp_defer
       case (record_d.kind)
         WAKE_TICK: record_a_q <= wake_tick;
         WAKE_OWN: record_a_q <= 13'(record_d.count);
-        WAKE_CREDIT: record_a_q <= 13'(record_d.count);
+        WAKE_CREDIT: record_a_q <= {5'd0, record_d.over, record_d.count};
         default: record_a_q <= '0;
       endcase
     end
@@ -545,6 +552,7 @@ module rtp_defer
 
   assign blk_credit = token_active[TOKEN_CREDIT];
   assign blk_credit_func = token_func[TOKEN_CREDIT];
+  assign blk_credit_amount = token_amount[TOKEN_CREDIT][6:0];
   assign blk_tag = token_active[TOKEN_TAG];
   assign blk_tag_func = token_func[TOKEN_TAG];
   assign blk_borrow = token_active[TOKEN_BORROW];
@@ -562,7 +570,12 @@ module rtp_defer
   logic             scan_valid_q;
   logic [6:0]       scan_slot;
 
-  assign idle = !stream_active && !wake_q && !init_active;
+  // A stream whose last launched entry is the only one in flight lets the
+  // next list be woken. Its outcome then wakes any entry that joined behind.
+  logic stream_drained;
+
+  assign stream_drained = stream_active && !stream_has && !walk_next_valid && (stream_inflight == 4'd1) && !stream_outcome;
+  assign idle = (!stream_active || stream_drained) && !wake_q && !init_active;
 
   // lowest waiting slot at or above the pointer, else the lowest of all
   function automatic logic [7:0] first_set(logic [NSLOT-1:0] bits);
@@ -646,9 +659,11 @@ module rtp_defer
         end
       end
       WAKE_CREDIT: begin
+        // Wake a covered head without a hold on its first turn. A head that
+        // is not covered, or that failed as a replay, takes the hold.
         if (!token_active[TOKEN_CREDIT]) begin
-          scan_take[TOKEN_CREDIT] = 1'b1;
-          scan_wake = (13'(sc_above_floor) >= scan_a);
+          scan_wake = (13'(sc_above_floor) >= {6'd0, scan_a[6:0]});
+          scan_take[TOKEN_CREDIT] = !scan_wake || scan_a[7];
         end
       end
       WAKE_TAG: begin
@@ -712,7 +727,7 @@ module rtp_defer
         token_woken[k] <= scan_wake;
         token_slot[k] <= scan_slot;
         token_func[k] <= scan_func;
-        token_amount[k] <= (k == TOKEN_BORROW) ? scan_b : scan_a;
+        token_amount[k] <= (k == TOKEN_BORROW) ? scan_b : ((k == TOKEN_CREDIT) ? {6'd0, scan_a[6:0]} : scan_a);
       end else if (wake_go && token_active[k] && (wake_slot == token_slot[k])) begin
         token_woken[k] <= 1'b1;
       end
