diff --git a/doc/interface.rst b/doc/interface.rst
index 588bf1c..434e0aa 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -261,7 +261,8 @@ bucket Applied in the write's admission slot. The bucket is first refilled
        values are stored. Tokens above a lowered burst pass to the borrow
        pool at the next refill.
 weight Applied to the arbiter from the next cycle. The port's deficit is
-       kept, and the new weight counts from its next gain.
+       kept, and the new weight counts from its next gain. Each grant
+       charges its port 64 bytes for each credit that the read needs.
 pool   Row 0 applies from the next admission decision. A pool content
        above a lowered cap is cut to the cap.
 ====== =====================================================================
diff --git a/doc/plan.rst b/doc/plan.rst
index 329dd45..c2250b3 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -22,7 +22,8 @@ Data flow
 ---------
 
 A request enters the skid buffer of its port. The arbiter picks one port a
-cycle, charging the port's deficit with the request's length in bytes.
+cycle, charging the port's deficit with the request's length in bytes,
+rounded up to whole 64-byte credits.
 Admission then checks the function's credits, tags and token bucket in a
 pipeline that ends in one decision a cycle. A request that passes is
 granted a tag and leaves on the grant port. A request that fails is kept in
@@ -167,16 +168,23 @@ cycle.
   therefore never costs a grant.
 - Among eligible ports the choice is round robin, starting after the last
   winner. After ``rst_n`` it starts at port 0.
-- The chosen port's deficit is decreased by its head's length. The charge
-  and the three candidate deficits of each port are computed from its own
-  head ahead of the choice.
+- The chosen port's deficit is decreased by its head's charge, the length
+  rounded up to a multiple of 64 bytes (``64 x c``). A length of 1 to 64
+  bytes is charged 64, 65 bytes are charged 128, and 4,095 and 4,096 bytes
+  are charged 4,096. The charge and the three candidate deficits of each
+  port are computed from its own head ahead of the choice.
 
 Deficits reset to zero and weights to 4,096. Weights below 4,096 bytes are
-refused, because a weight of at least the largest charge makes every
-waiting port eligible after one refill. A deficit never falls below
--4,096, and only a negative deficit gains a weight, so it stays below
+refused, because a weight of at least the largest charge, 4,096 bytes,
+makes every waiting port eligible after one refill. A deficit never falls
+below -4,096, and only a negative deficit gains a weight, so it stays below
 65,535 and is held in 18 bits.
 
+A read is charged the completion-buffer space that it holds, so the ports
+share the link in credits rather than in bytes. A port of short reads pays
+for the whole credit of each. Two ports of equal weight, one sending
+32-byte reads and one 64-byte reads, get the same number of grants.
+
 Admission
 ---------
 
@@ -1039,3 +1047,27 @@ well: a part counts as covered when ``SC`` reaches ``s + 257``, or a
 drained pool held at the floor would keep replays taking admission slots.
 The 257 goes to the recorded part's side of each compare. No flip-flop is
 added.
+
+Rounded byte charge
+~~~~~~~~~~~~~~~~~~~
+
+The arbiter charges a request its length rounded up to whole 64-byte
+credits, as it uses the completion buffer (see `Arbiter`_). Only the
+deficit arbiter changes. Credits, tokens and every other count keep their
+rules. The largest charge is still 4,096 bytes, so the refill rule, the
+lower bound of 4,096 on weights and the 18-bit deficit stand as they were,
+while the ports now share the link in credits.
+
+================== ============================================================
+File               Change
+================== ============================================================
+``rtp_arbiter.sv`` ``charge`` is ``64 x ceil(len / 64)`` of each port's head
+================== ============================================================
+
+The charge is still formed from each port's head register ahead of the
+choice. The round-up is a seven-bit increment of ``len[12:6]`` by the OR of
+``len[5:0]``, and the low six bits of the charge become zero. It lengthens
+only the path from the head register through the subtraction to the
+charged deficits, which meets the choice at the deficit multiplexer. The
+choice path, from the deficits through eligibility, refill and round robin
+to that multiplexer, is untouched. No flip-flop is added.
