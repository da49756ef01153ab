diff --git a/doc/interface.rst b/doc/interface.rst
index cf7ba85..588bf1c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -243,9 +243,9 @@ counts of that cycle. A packet that rules 1 to 3 refuse takes no admission
 slot. The shared credit capacity is ``CREDITS`` minus the
 sum of reserved credits, and the shared tag capacity is ``TAGS`` minus the
 sum of reserved tags. The floor of 321 credits keeps a 64-credit draw
-possible under the first change order, which lets a function past its
-reservation draw only while more than 256 shared credits remain free after
-the draw.
+possible, because a grant that draws from the shared pool must leave more
+than 256 shared credits free (256 + 64 + 1 = 321). A grant wholly within
+its function's reservation is not held by that floor.
 
 An accepted write takes effect as follows.
 
@@ -373,7 +373,8 @@ function, tag, SRAM row or pool in one cycle.
        the function's in-use counts and in the shared pools. A release is
        counted exactly once.
    * - release and shared draw in one cycle
-     - The draw may use credits and tags released at that edge.
+     - The draw may use credits and tags released at that edge, and the
+       256 shared credits that it must leave free are counted after them.
    * - configuration write and request of one function
      - The request is decided with the old values if it reaches admission
        before the write's slot, and with the new ones otherwise. For a
diff --git a/doc/plan.rst b/doc/plan.rst
index 32cea04..a7ffdaa 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -197,16 +197,21 @@ whole block.
 
 - The grant takes what remains of the reservation first:
   ``r = min(c, max(0, R - U))`` reserved and ``s = c - r`` shared credits.
-- Credits pass when ``U + c <= R + S`` and ``s <= SC``. ``U`` and ``SC``
-  here already include the credits released at the decision edge. The
-  reservation and the cap are both measured against the total in-use
-  count, so a function whose in-use count still includes shared credits
-  can use less than its reservation for one round trip. The buffer is
-  never over-committed.
+- Credits pass when ``U + c <= R + S``, and either ``s = 0`` or
+  ``s + 257 <= SC``. A grant that draws from the shared pool therefore
+  leaves more than 256 shared credits free, while a grant wholly within
+  the reservation passes at any ``SC``, even at 256 or below. ``SC`` can
+  fall to 256 or below only when a reservation increase takes credits from
+  the pool, since every shared draw leaves at least 257. ``U`` and ``SC``
+  here already include the credits released at the decision edge, and
+  ``SC`` is taken before the grant's own draw. The reservation and the
+  cap are both measured against the total in-use count, so a function
+  whose in-use count still includes shared credits can use less than its
+  reservation for one round trip. The buffer is never over-committed.
 - The tag is reserved when ``T < RT`` and shared otherwise, and a shared
-  tag needs ``ST >= 1``. There is no per-function cap on shared tags,
-  because every tag holds at least one credit and the credit cap bounds
-  them.
+  tag needs ``ST >= 1``. Shared tags have no floor. There is no
+  per-function cap on shared tags, because every tag holds at least one
+  credit and the credit cap bounds them.
 - A grant adds ``c`` to ``U`` and one to ``T``, and takes ``s`` from ``SC``
   and a shared tag from ``ST``. The tag context records ``s`` and whether
   the tag was shared.
@@ -522,9 +527,9 @@ sets the part to its own shared part ``s``. While a head holds:
   the head's own reservation can cover it. After a miss on its tag bank or
   its order it is replayed at once, because it passed on both pools;
 - while a replay of the held head is in flight, a shared draw of another
-  function passes only when it leaves the held part free
-  (``SC - s_other >= s`` after the releases of its edge), and a shared tag
-  of another function only when it leaves one shared tag free;
+  function passes only when it leaves the held part free above the floor
+  (``SC - s_other >= s + 257`` after the releases of its edge), and a
+  shared tag of another function only when it leaves one shared tag free;
 - once the held head has missed twice while it holds, the held part is
   kept in the same way whether a replay is in flight or not;
 - the hold ends when the held head is granted, or when it fails on its
@@ -598,10 +603,9 @@ status codes, in the interface specification (*Rules for writes*).
    woken by the borrow pool is replayed.
 4. A zero rate is refused, and so is any reservation that leaves the shared
    pools with a capacity below one tag or 321 credits. The floor of 321 is
-   the first change order's threshold of 256, plus 64 credits for the
-   largest request, plus one. Under that change a function past its
-   reservation may draw only while more than 256 shared credits remain free
-   after the draw, and a 64-credit draw from an idle pool of 321 leaves 257.
+   the 256 shared credits that a shared draw must leave free (see
+   `Credits and tags`_), plus 64 credits for the largest request, plus one.
+   A 64-credit draw from an idle pool of 321 leaves 257.
 5. A completion for a tag that is not outstanding, including frees in
    flight, changes no state and gives one return with last and error set.
 6. A function with borrowing enabled is also woken when the borrow pool
@@ -894,13 +898,14 @@ ECO reserve on the two loops    -60        kept in the base revision
 =============================== ========== =================================================
 
 The long paths are the one-cycle loops in A2, the 128-bit search per bank
-of the free map, the deficit arbiter and the SRAM outputs. The first change
-order adds a compare and an AND to the shared-credit loop and the second
-adds a round-up to the arbiter's charge, so both loops must keep 60 ps of
-setup slack in the base revision, which leaves them 764 ps of logic and
-wire. The SRAM output path is 218 ps in the typical-only model plus up to
-60 um of wire and the forwarding multiplexers of A1. Its slack is an
-estimate until a slow-corner SRAM view exists.
+of the free map, the deficit arbiter and the SRAM outputs. The change
+orders (see `Change orders`_) were budgeted as a compare and an AND on the
+shared-credit loop and a round-up of the arbiter's charge, so both loops
+must keep 60 ps of setup slack in the base revision, which leaves them
+764 ps of logic and wire. The SRAM output path is 218 ps in the
+typical-only model plus up to 60 um of wire and the forwarding
+multiplexers of A1. Its slack is an estimate until a slow-corner SRAM view
+exists.
 
 =============================== ===== ====== ==================================
 Port group                      In    Out    Internal budget (derived)
@@ -971,3 +976,65 @@ mix, in credits a cycle         64        70        7.53      7.53
 
 The bounds are in grants a cycle except for the mix. The testbench
 measures each case and holds it to 0.98 of its bound.
+
+Change orders
+-------------
+
+The RTL and the scripts of the base revision stay frozen. A change after
+the netlist freeze is written as patches to the specification and the RTL
+in ``eco/N/``, which ``eco/eco.mk`` applies in order to a copy of the
+sources, and it reaches the layout as a netlist change to the routed
+database. Each change is therefore kept to the fewest gates that its
+function allows, at most 300 cells added or moved in the layout. It adds no
+flip-flop unless the function needs one, because a new flip-flop would
+also have to join a clock leaf and a scan chain.
+
+Shared-pool floor
+~~~~~~~~~~~~~~~~~
+
+A function past its reservation may draw from the shared pool only while
+more than 256 credits remain free. The rule is given in `Credits and
+tags`_, and the part that a hold keeps beside it in `Shared-pool
+holds`_. The refusal of any reservation
+that leaves a shared capacity below 321 credits is rule 4 of the base
+revision (see `Rules the design keeps`_), and this change leaves it as it
+is.
+
+The rule follows one reading of the statement of work, which awaits the
+customer's approval. The floor applies to every grant with ``s >= 1``,
+against the free count after the draw, and a draw partly within the
+reservation is limited for its shared part. With every function past its
+reservation, at most 2,048 - 257 = 1,791 credits can then be in use. That
+is 447 reads of 256 bytes (114,432 bytes), which cover 1.79 us of host
+latency at 64 GB/s instead of the 2 us of `Sizing`_, so the block uses 89%
+of the link when the host takes 2 us.
+
+================== ============================================================
+File               Change
+================== ============================================================
+``rtp_pkg.sv``     ``SHARED_FLOOR`` = 256
+``rtp_admit.sv``   ``sc_ok`` holds when ``shared_need`` is zero, when
+                   ``excess + 257 <= sc_reach``, or when ``c + 257 <= sc_avail``.
+                   The compares beside a hold take the same 257 with the held
+                   part: ``excess + 257 + s`` and ``c + 257 + s``
+``rtp_defer.sv``   a part is covered for a replay when ``SC`` reaches
+                   ``s + 257``, for the scanner's head and the held head
+================== ============================================================
+
+The floor replaces the two compares of ``sc_ok`` rather than adding a
+third. ``s + 257 <= SC`` implies ``s <= SC``, and because ``s`` is
+``excess`` minus the function's release at this edge, clamped to the range
+0 to ``c``, the condition splits into the three terms above. Each compare
+keeps its loop operand, ``sc_reach`` (the three-operand sum) or
+``sc_avail``. The other operand is formed beside the sum: ``excess + 257``
+is added to ``excess``, the multiplexer of the two registered candidates,
+and ``c + 257`` needs no adder because ``c`` is at most 64. The zero test
+of ``shared_need`` is the reservation's own case, the room covering ``c``
+or ``c`` being zero. The shared-credit loop thus gains one input on the OR
+after the compares, less than the compare and AND that the 60 ps reserve
+was kept for. The compares beside a hold take their 257 on the same sum,
+``excess + 257``. The deferred store's test of a live pool takes the floor as
+well: a part counts as covered when ``SC`` reaches ``s + 257``, or a
+drained pool held at the floor would keep replays taking admission slots.
+The 257 goes to the recorded part's side of each compare. No flip-flop is
+added.
