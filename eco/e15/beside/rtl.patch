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
index 6e1a2a8..ceae35b 100644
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
@@ -545,6 +546,7 @@ module rtp_defer
 
   assign blk_credit = token_active[TOKEN_CREDIT];
   assign blk_credit_func = token_func[TOKEN_CREDIT];
+  assign blk_credit_amount = token_amount[TOKEN_CREDIT][6:0];
   assign blk_tag = token_active[TOKEN_TAG];
   assign blk_tag_func = token_func[TOKEN_TAG];
   assign blk_borrow = token_active[TOKEN_BORROW];
@@ -649,6 +651,9 @@ module rtp_defer
         if (!token_active[TOKEN_CREDIT]) begin
           scan_take[TOKEN_CREDIT] = 1'b1;
           scan_wake = (13'(sc_above_floor) >= scan_a);
+        end else begin
+          // wake another head that fits beside the held part
+          scan_wake = (13'(sc_above_floor) >= (scan_a + token_amount[TOKEN_CREDIT]));
         end
       end
       WAKE_TAG: begin
