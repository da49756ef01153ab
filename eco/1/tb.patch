diff --git a/tb/README.rst b/tb/README.rst
index 5c3850d..4fae42f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,6 +26,13 @@ Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or
 watchdog ends every run. The bench runs in two-state and in four-state
 simulation; in the four-state one it also catches unknown outputs.
 
+The model follows the change orders up to the number in the define
+``RTP_ECO``: 0 for none, 1 for the shared-pool floor. It is 1 unless you
+define it, to match the RTL of this tree. To run the bench on the RTL
+before the change, define it as 0 (``-DRTP_ECO=0`` in Verilator and in the
+four-state simulator). The checks and cases that the change adds are listed
+under `Change orders`_.
+
 What every run checks
 ---------------------
 
@@ -40,6 +47,8 @@ configuration packet, and every run checks the following at the ports.
   and tags held stay within the shared capacities. The split between
   reservation and shared pool is computed as the plan gives it, with
   released credits counted from the sixth edge after the completion.
+- With the floor, a grant whose shared part ``s`` is 1 or more leaves at
+  least 257 shared credits free, counted as above.
 - No function is granted more tokens than its bucket could hold, with a
   slack of two ticks of its rate. The model refills every bucket at every
   tick, never later than the block's lazy refill does. A function with
@@ -192,7 +201,9 @@ Run             What it does
 ``shared``      Split draw, a read of a function holding its one reserved tag decided
                 at the edge of a partial completion (it takes a shared tag, and the pool
                 read shows it), reservation against total in-use, the ``R + S`` bound,
-                and a 64-credit read behind small reads on an exhausted shared pool.
+                and a 64-credit read behind small reads on an exhausted shared pool
+                (31 reads fill the pool first, 27 with the floor). The floor cases
+                come before that read (see `Change orders`_).
                 Then two heads that each fail on a hold of the other (E2), a
                 reservation raised by 8 credits around the release that wakes a
                 64-credit head (E9), see `Review findings`_, and a head recorded on
@@ -545,6 +556,61 @@ E10     ``borrow``      VF 56 waits 800 bytes short with the pool cap at 0. The
                         and VF 58 only after the pool fills again
 ======= =============== ===================================================================
 
+Change orders
+-------------
+
+Each change order after the netlist freeze adds these cases. Every case
+runs at each value of ``RTP_ECO`` and expects what the model's rules give,
+so the bench with ``RTP_ECO`` at 0 still passes on the RTL before the
+change.
+
+======================================= ============ =====================================================
+Case                                    Run          Check
+======================================= ============ =====================================================
+floor at 258, 257, 256 and 255          ``shared``   Func 96 holds its 64 reserved credits, and fillers
+                                                     leave 319 shared credits free. Reads with shared
+                                                     parts of 61 and 62 are granted in 7 cycles. Parts
+                                                     of 63 and 64 (256 and 255 left) wait, stay waiting
+                                                     one credit short, and are granted at the release
+                                                     of one credit that makes ``s + 257`` free.
+release at the decision edge            ``shared``   A 4 KB read of func 96 with 319 free and a release of
+                                                     two credits accepted 0, 1 or 2 edges after the
+                                                     read's E1. At offsets 0 and +1 the release counts
+                                                     at the decision and the read is granted in 7
+                                                     cycles. At +2 it must wait.
+reservation boundary                    ``shared``   Funcs 97 and 98 take 128 and 64 reserved credits
+                                                     while 319 are free, which leaves 127. Reads of 64,
+                                                     63 and 1 credits of func 97 within its
+                                                     reservation are granted in 7 cycles, and its next
+                                                     credit (``s`` = 1) waits until 258 are free. Func
+                                                     98 then holds 63 of its 64 and reads 2 credits,
+                                                     one reserved and one shared, which waits at 257
+                                                     free until 258 are.
+large read at the floor                 ``shared``   27 held 4 KB reads leave 320 free and small reads
+                                                     take the pool to 257. The 4 KB read waits and is
+                                                     granted within three releases of 64 credits.
+floor at every grant                    every run    the model's check above
+hold cases at the floor                 ``shared``   The credit head that misses on tags, the draws
+                                                     beside a hold, the stream beside speculative
+                                                     replays, the draws at the release edge, the held
+                                                     heads on shared credits and on a shared tag, the
+                                                     held heads beside full ports, beside a tag miss,
+                                                     on credits and its bank and on a shared tag and its
+                                                     bank, and the bucket write to a held head set every
+                                                     level of free shared credits 257 higher, so that
+                                                     each draw meets the floor where it met an empty
+                                                     pool.
+slow host at the floor                  ``slowhost`` The reads in flight hold at most 1,791 credits, 27
+                                                     reads of 4 KB or 447 of 256 bytes, so the bounds
+                                                     fall to 0.900, 0.711, 0.386 and 0.131 for 4 KB
+                                                     reads at 24, 32, 64 and 200 cycles and 0.223 for
+                                                     256-byte reads at 2,000, and the mix stays bound
+                                                     by one grant a cycle. Each phase also prints
+                                                     ``FIGURE slowhost_<phase>_shared_free_min``, the
+                                                     fewest shared credits that a draw left free in its
+                                                     window.
+======================================= ============ =====================================================
+
 Protocol model counterexamples
 ------------------------------
 
diff --git a/tb/rtp_ref_model.sv b/tb/rtp_ref_model.sv
index e096aa4..53a9e38 100644
--- a/tb/rtp_ref_model.sv
+++ b/tb/rtp_ref_model.sv
@@ -2,8 +2,16 @@
 
 `timescale 1ns/1ps
 
+// Change orders that the model follows: 0 none, 1 the shared-pool floor.
+// Define RTP_ECO as 0 to run this bench on the RTL before the change.
+`ifndef RTP_ECO
+`define RTP_ECO 1
+`endif
+
 package rtp_ref_pkg;
 
+  localparam int ECO = `RTP_ECO;
+
   // block sizes at the default parameters
   localparam int PORTS = 8;
   localparam int FUNCS = 256;
@@ -13,6 +21,10 @@ package rtp_ref_pkg;
   localparam int DRAIN_CYCLES = 4096;
   localparam int MIN_SHARED_CREDITS = 321;
 
+  // With the floor, a draw with a shared part must leave more than this many
+  // shared credits free.
+  localparam int SHARED_FLOOR = 256;
+
   // table reset values
   localparam int RESET_CAP = 2048;
   localparam int RESET_RATE = 16'hffff;
@@ -138,6 +150,7 @@ package rtp_ref_pkg;
     longint grants;
     longint completions;
     longint latency_max;
+    int shared_free_min;
 
     function new();
       max_errors = 20;
@@ -192,6 +205,7 @@ package rtp_ref_pkg;
       cfg_q.delete();
       rsp_data_due = 0;
       last_activity = cycle;
+      shared_free_min = CREDITS;
     endfunction
 
     // Time reference
@@ -280,6 +294,28 @@ package rtp_ref_pkg;
       return TAGS - sum_rtags;
     endfunction
 
+    function int shared_cred_free();
+      return shared_cred_capacity() - shared_cred_held;
+    endfunction
+
+    // Shared part of a read of func, with the reservation taken first
+    function int shared_need(int func, int len);
+      int need;
+      int reserved_part;
+      need = (len + 63) / 64;
+      reserved_part = rcred[func] - use_cred[func];
+      if (reserved_part < 0)
+        reserved_part = 0;
+      if (reserved_part > need)
+        reserved_part = need;
+      return need - reserved_part;
+    endfunction
+
+    // A draw wholly within the reservation is never held by the floor
+    function bit floor_passes(int shared_part, int free);
+      return ECO < 1 || shared_part == 0 || free - shared_part > SHARED_FLOOR;
+    endfunction
+
     function void grant(logic [93:0] data, longint cycle);
       int tag;
       int func;
@@ -350,6 +386,11 @@ package rtp_ref_pkg;
       if (reserved_part > need)
         reserved_part = need;
       shared_part = need - reserved_part;
+      if (!floor_passes(shared_part, shared_cred_free()))
+        fail($sformatf("func %0d drew %0d shared credits with only %0d free, leaving %0d, at or below the floor of %0d",
+                       func, shared_part, shared_cred_free(), shared_cred_free() - shared_part, SHARED_FLOOR));
+      if (shared_part > 0 && shared_cred_free() - shared_part < shared_free_min)
+        shared_free_min = shared_cred_free() - shared_part;
       if (use_cred[func] + need > rcred[func] + cap[func])
         fail($sformatf("func %0d granted %0d credits with %0d in use, above reservation %0d plus cap %0d",
                        func, need, use_cred[func], rcred[func], cap[func]));
diff --git a/tb/rtp_tb.sv b/tb/rtp_tb.sv
index 44da573..9871c25 100644
--- a/tb/rtp_tb.sv
+++ b/tb/rtp_tb.sv
@@ -803,6 +803,8 @@ module rtp_tb;
       watchdog_ns = 1200000.0;
     #1;
     $display("rtp_tb: test %s", test_name);
+    if (ECO > 0)
+      $display("  model of change orders 1 to %0d", ECO);
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
diff --git a/tb/rtp_tb_tests.svh b/tb/rtp_tb_tests.svh
index 26066ef..5f6f437 100644
--- a/tb/rtp_tb_tests.svh
+++ b/tb/rtp_tb_tests.svh
@@ -59,9 +59,10 @@ task automatic test_slowhost();
   slow_mix("mix_64", 64);
 endtask
 
-// Credits that the reads in flight may hold together
+// Credits that the reads in flight may hold together. With the floor every
+// shared draw leaves more than SHARED_FLOOR credits free.
 function automatic int flight_credits();
-  return CREDITS;
+  return ECO >= 1 ? CREDITS - SHARED_FLOOR - 1 : CREDITS;
 endfunction
 
 // Reads of the given credits that may be in flight together
@@ -126,6 +127,7 @@ task automatic slow_phase(string name, int len, int latency);
   real bound;
   real rate;
   real cpl_rate;
+  int free_min;
 
   reads = flight_reads((len + 63) / 64);
   trip = latency + RELEASE_DELAY;
@@ -141,13 +143,17 @@ task automatic slow_phase(string name, int len, int latency);
   for (int p = 0; p < 8; p++)
     feed(p, p, 32, 8, len, len, 0);
   warm_up(name, trip);
+  model.shared_free_min = CREDITS;
   measure(window, rate, cpl_rate);
   $display("    %0.4f grants and %0.4f completions a cycle over %0d cycles, round trip %0d",
            rate, cpl_rate, window, trip);
+  free_min = model.shared_free_min;
+  $display("    %0d shared credits free at the least after a draw", free_min);
   drain_slow();
 
   $display("FIGURE slowhost_%s_rate %0.4f", name, rate);
   $display("FIGURE slowhost_%s_bound %0.4f", name, bound);
+  $display("FIGURE slowhost_%s_shared_free_min %0d", name, free_min);
   expect_true(rate >= 0.98 * bound, $sformatf("%s: %0.4f grants a cycle, %0d reads in flight allow %0.4f",
                                                name, rate, reads, bound));
 endtask
@@ -180,6 +186,7 @@ task automatic slow_mix(string name, int latency);
   real credit_rate;
   real rate;
   real cpl_rate;
+  int free_min;
 
   // credits a cycle that the pool and one grant a cycle allow
   round_grants = 0;
@@ -205,9 +212,12 @@ task automatic slow_mix(string name, int latency);
     feed(p, p, 32, 8, lens[p], lens[p], 0);
   warm_up(name, trip);
   credits_before = credit_count;
+  model.shared_free_min = CREDITS;
   measure(window, rate, cpl_rate);
   credit_rate = real'(credit_count - credits_before) / real'(window);
   $display("    %0.3f credits and %0.4f grants a cycle over %0d cycles", credit_rate, rate, window);
+  free_min = model.shared_free_min;
+  $display("    %0d shared credits free at the least after a draw", free_min);
   drain_slow();
   large_watch = 0;
   $display("    %0d reads of 4 KB granted at most %0d cycles after acceptance or the grant before, the bound is %0d",
@@ -216,6 +226,7 @@ task automatic slow_mix(string name, int latency);
   $display("FIGURE slowhost_%s_credit_rate %0.3f", name, credit_rate);
   $display("FIGURE slowhost_%s_bound %0.3f", name, bound);
   $display("FIGURE slowhost_%s_large_wait %0d", name, large_wait_max);
+  $display("FIGURE slowhost_%s_shared_free_min %0d", name, free_min);
   expect_true(credit_rate >= 0.98 * bound, $sformatf("%s: %0.3f credits a cycle, the bound is %0.3f",
                                                       name, credit_rate, bound));
   expect_true(large_grants > 0, $sformatf("%s: no 4 KB read granted", name));
@@ -1659,10 +1670,14 @@ task automatic test_shared();
   cfg_write(0, 82, quota_word(0, 0, 2048));
   cfg_wait();
 
-  // a large read waiting on the shared pool is not starved by small ones
+  shared_floor();
+
+  // A large read waiting on the shared pool is not starved by small ones.
+  // With the floor, 27 reads leave 320 credits, which the small reads take
+  // down to 257.
   $display("  large read behind small ones on an exhausted pool");
   host_hold[84] = 1;
-  for (int i = 0; i < 31; i++)
+  for (int i = 0; i < (ECO >= 1 ? 27 : 31); i++)
     send(0, 84, 4096);
   wait_granted(84, 4000);
   for (int p = 1; p < 5; p++) begin
@@ -1715,6 +1730,11 @@ endtask
 
 // Shared pool holds
 
+// Shared credits that a draw with a shared part must leave free
+function automatic int floor_credits();
+  return ECO >= 1 ? SHARED_FLOOR + 1 : 0;
+endfunction
+
 function automatic int shared_free();
   return model.shared_cred_capacity() - model.shared_cred_held;
 endfunction
@@ -1933,11 +1953,11 @@ task automatic credit_head_on_tags();
   host_hold[0] = 1;
   host_hold[4] = 1;
 
-  // func 4 takes both shared tags, func 0 the shared credits
+  // func 4 takes both shared tags, func 0 the shared credits above the floor
   send(4, 4, 64);
   send(4, 4, 64);
   wait_granted(4, 200);
-  draw_shared(0, 0, shared_free());
+  draw_shared(0, 0, shared_free() - floor_credits());
   wait_cycles(20);
   send(1, 1, 64);
   wait_cycles(40);
@@ -2051,11 +2071,11 @@ task automatic hold_probes();
   for (int p = 0; p < 8; p++)
     waiter[p] = p == 1 ? HEAD : WAITERS + p;
 
-  // func 52 holds its reservation, func 40 leaves 62 shared credits
+  // func 52 holds its reservation, func 40 leaves 62 shared credits above the floor
   send(6, STREAM, 4096);
   wait_granted(STREAM, 200);
   stream_read = take_held(STREAM);
-  draw_shared(0, FILLER, shared_free() - 62);
+  draw_shared(0, FILLER, shared_free() - 62 - floor_credits());
 
   // The head needs 64, and its second read waits behind it. One credit
   // back leaves 63 free and keeps the pool live long enough for the head
@@ -2119,7 +2139,7 @@ task automatic hold_probes();
   wait_cycles(HOLD_WAIT);
 
   // A split draw beside a head held on tags may leave the pool empty.
-  draw_shared(0, FILLER, shared_free() - 32);
+  draw_shared(0, FILLER, shared_free() - 32 - floor_credits());
   send(2, SPLIT, 4096);
   wait_cycles(GRANT_BOUND);
   expect_true(queued(SPLIT) == 0,
@@ -2221,7 +2241,7 @@ task automatic hold_take();
   send(4, 46, 64);
   send(4, 46, 64);
   wait_granted(46, 200);
-  draw_shared(0, 40, shared_free() - 60);
+  draw_shared(0, 40, shared_free() - 60 - floor_credits());
   host_hold[40] = 0;
   host_latency = 8;
 
@@ -2294,7 +2314,7 @@ task automatic hold_next_slot();
   host_hold[FILLER] = 1;
   host_hold[HOLDER] = 1;
   host_hold[NEXT] = 1;
-  draw_shared(0, FILLER, shared_free() - 62);
+  draw_shared(0, FILLER, shared_free() - 62 - floor_credits());
 
   // The holder misses its way to the hold while func 42 streams within its
   // reservation. Its reads space the holder's replays unevenly, because at
@@ -2453,7 +2473,7 @@ task automatic replay_share();
   int bound;
 
   $display("  stream beside %0d speculative replays", WAITERS);
-  cfg_write(0, SILENT, quota_word(0, 1400, 2048));
+  cfg_write(0, SILENT, quota_word(0, 1400 - floor_credits(), 2048));
   cfg_write(0, STREAM, quota_word(9, 64, 0));
   cfg_wait();
   host_hold[FILLER] = 1;
@@ -2461,12 +2481,12 @@ task automatic replay_share();
   for (int i = 0; i < WAITERS; i++)
     host_hold[FIRST_WAITER + i] = 1;
 
-  // leave 584 shared credits with func 42's reservation, fill func 52's
-  // own, and draw all but 61 with func 40
+  // leave 584 shared credits above the floor with func 42's reservation,
+  // fill func 52's own, and draw all but 61 above the floor with func 40
   send(6, STREAM, 4096);
   wait_granted(STREAM, 200);
   stream_read = take_held(STREAM);
-  draw_shared(0, FILLER, shared_free() - 61);
+  draw_shared(0, FILLER, shared_free() - 61 - floor_credits());
 
   // queue the stream's reads on own credits and the waiters on the pool
   for (int i = 0; i < READS; i++)
@@ -2545,7 +2565,7 @@ task automatic replay_share();
 
   // free exactly the held part by a reservation write, with no release
   left = waiters_left(FIRST_WAITER, WAITERS);
-  cfg_write(0, SILENT, quota_word(0, 1400 - 64, 2048));
+  cfg_write(0, SILENT, quota_word(0, 1400 - floor_credits() - 64, 2048));
   cfg_wait();
   opened = cycle;
   while (waiters_left(FIRST_WAITER, WAITERS) == left && cycle - opened < WRITE_BOUND)
@@ -2622,8 +2642,9 @@ task automatic part_at_release();
   for (int i = 0; i < HEADS; i++)
     host_hold[FIRST_HEAD + i] = 1;
 
-  // leave 8 shared credits, queue the heads, and open the pool with one more
-  draw_shared(0, FILLER, shared_free() - 8);
+  // leave 8 shared credits above the floor, queue the heads, and open the
+  // pool with one more
+  draw_shared(0, FILLER, shared_free() - 8 - floor_credits());
   for (int i = 0; i < HEADS; i++)
     send(2, FIRST_HEAD + i, 640);
   wait_cycles(40);
@@ -2641,7 +2662,8 @@ task automatic part_at_release();
     wait_cycles(HOLD_WAIT + repeats);
     left = waiters_left(FIRST_HEAD, HEADS);
     trial_start = cycle;
-    expect_true(shared_free() == 9, $sformatf("%0d shared credits free before trial %0d, expected 9", shared_free(), trial));
+    expect_true(shared_free() == 9 + floor_credits(),
+                $sformatf("%0d shared credits free before trial %0d, expected %0d", shared_free(), trial, 9 + floor_credits()));
     expect_true(left > 0, $sformatf("no head waiting before trial %0d", trial));
 
     // return two credits and send the read around their release
@@ -2688,8 +2710,8 @@ task automatic part_at_release();
         wait_cycles(GRANT_WAIT);
       end
       expect_true(queued(draw) == 0, $sformatf("func %0d not granted on a reservation of its whole read", draw));
-      expect_true(shared_free() == 0, $sformatf("%0d shared credits free after a repeated trial %0d, expected 0",
-                                                shared_free(), trial));
+      expect_true(shared_free() == floor_credits(), $sformatf("%0d shared credits free after a repeated trial %0d, expected %0d",
+                                                              shared_free(), trial, floor_credits()));
       expect_true(waiters_left(FIRST_HEAD, HEADS) == left - 1,
                   $sformatf("%0d heads waiting after a repeated trial %0d, expected %0d",
                             waiters_left(FIRST_HEAD, HEADS), trial, left - 1));
@@ -3043,11 +3065,11 @@ task automatic own_release_covers();
 endtask
 
 // A 4 KB read of func 238 waits for 64 shared credits on its one reserved
-// tag, with 62 free, while func 236 holds the one shared tag. One credit back
-// keeps the credit pool live while the head misses its way to the hold, and
-// then nothing comes back for HOLD_WAIT cycles. The completion of a whole
-// read of func 120 gives back 64 shared credits and no shared tag, which
-// covers the head, and it must be granted within BOUND cycles of it.
+// tag, with 62 free above the floor, while func 236 holds the one shared tag.
+// One credit back keeps the credit pool live while the head misses its way to
+// the hold, and then nothing comes back for HOLD_WAIT cycles. The completion
+// of a whole read of func 120 gives back 64 shared credits and no shared tag,
+// which covers the head, and it must be granted within BOUND cycles of it.
 task automatic holder_on_credits();
   localparam int FILLER = 120;
   localparam int SILENT = 121;
@@ -3075,10 +3097,10 @@ task automatic holder_on_credits();
   host_hold[TAKER] = 1;
   host_hold[HEAD] = 1;
 
-  // func 236 takes the shared tag, func 120 draws on its own tags
+  // func 236 takes the shared tag, func 120 draws above the floor on its own tags
   send(0, TAKER, 64);
   wait_granted(TAKER, 200);
-  draw_shared(0, FILLER, shared_free() - 62, DRAW_LIMIT);
+  draw_shared(0, FILLER, shared_free() - 62 - floor_credits(), DRAW_LIMIT);
   whole = take_held(FILLER);
 
   // queue the head, then let it miss its way to the hold
@@ -3149,15 +3171,15 @@ task automatic holder_on_tag();
   host_hold[HEAD] = 1;
 
   // Funcs 236 and 239 take the shared tags. Func 120 leaves 63 shared
-  // credits, one short of the 64 that a hold keeps, so that the credit pool
-  // never covers the held part while the head waits.
+  // credits above the floor, one short of the 64 that a hold keeps, so that
+  // the credit pool never covers the held part while the head waits.
   send(0, TAKER, 4096);
   send(1, HEAD, 4096);
   wait_granted(TAKER, 200);
   wait_granted(HEAD, 200);
   taken = take_held(TAKER);
   own = take_held(HEAD);
-  draw_shared(0, FILLER, shared_free() - 63, DRAW_LIMIT);
+  draw_shared(0, FILLER, shared_free() - 63 - floor_credits(), DRAW_LIMIT);
 
   // send the second read once the tag pool's window has closed
   wait_cycles(QUIET);
@@ -3200,8 +3222,9 @@ task automatic holder_on_tag();
   cfg_wait();
 endtask
 
-// A 4 KB read of func 152 takes the hold on 64 shared credits with 63 free,
-// while shared tags stay free, and no shared credit comes back after that.
+// A 4 KB read of func 152 takes the hold on 64 shared credits with 63 free
+// above the floor, while shared tags stay free, and no shared credit comes
+// back after that.
 // Funcs 160 to 167 then stream 64-byte reads within their reservations on
 // every port. A holder on credits alone is not replayed while the credit
 // pool is below its part, so every admission slot but the scrubber's must
@@ -3230,7 +3253,7 @@ task automatic credit_holder_beside_streams();
   host_hold[FILLER] = 1;
   host_hold[HEAD] = 1;
   host_latency = 12;
-  leave_shared(FILLER, SILENT, 0, 62);
+  leave_shared(FILLER, SILENT, 0, 62 + floor_credits());
 
   // One credit back keeps the pool live while the head misses its way to
   // the hold, and the window has closed at the end of the wait.
@@ -3276,13 +3299,14 @@ task automatic credit_holder_beside_streams();
   cfg_wait();
 endtask
 
-// Func 132 holds on 64 shared credits with 63 free, drawing its one reserved
-// tag, while funcs 133 and 134 hold the two shared tags. A second read of
-// func 134, covered by its reservation, waits on a shared tag, and one
-// release of its own gives it a replay that misses on the tag while func 132
-// holds. A whole completion of func 130 then gives back 64 shared credits and
-// no tag, and func 132 must be granted within BOUND cycles. Its hold waits
-// on the pool of its own last miss, not on that of the other head.
+// Func 132 holds on 64 shared credits with 63 free above the floor, drawing
+// its one reserved tag, while funcs 133 and 134 hold the two shared tags. A
+// second read of func 134, covered by its reservation, waits on a shared
+// tag, and one release of its own gives it a replay that misses on the tag
+// while func 132 holds. A whole completion of func 130 then gives back 64
+// shared credits and no tag, and func 132 must be granted within BOUND
+// cycles. Its hold waits on the pool of its own last miss, not on that of
+// the other head.
 task automatic holder_beside_tag_miss();
   localparam int FILLER = 130;
   localparam int SILENT = 131;
@@ -3309,13 +3333,14 @@ task automatic holder_beside_tag_miss();
   host_hold[HEAD] = 1;
   host_hold[OTHER] = 1;
 
-  // funcs 133 and 134 take the shared tags, func 130 leaves 62 shared credits
+  // funcs 133 and 134 take the shared tags, func 130 leaves 62 shared
+  // credits above the floor
   send(0, TAKER, 4096);
   send(2, OTHER, 4096);
   wait_granted(TAKER, 200);
   wait_granted(OTHER, 200);
   other_read = take_held(OTHER);
-  draw_shared(0, FILLER, shared_free() - 62, DRAW_LIMIT);
+  draw_shared(0, FILLER, shared_free() - 62 - floor_credits(), DRAW_LIMIT);
   whole = take_held(FILLER);
 
   // the head misses its way to the hold on credits
@@ -3446,16 +3471,16 @@ endtask
 
 // Func 158 reserves one tag, and 128-byte reads of funcs 160 to 167 hold
 // the other 511 on shared credits, so no shared tag is free and the one free
-// tag is its own. Func 159 reserves credits until 62 shared credits are free,
-// and a 4 KB read of func 158 misses its way to the hold on credits after
-// one credit back. 1-byte completions of reads in the free tag's bank then
-// write the bank back at every edge for WRITES cycles. The 64th byte of each
-// of those reads gives back one shared credit, which makes the credit pool
-// live, so the held head is replayed and misses on its bank. Once the writes
-// stop, 66 shared credits cover its part and its bank is open, and it must
-// be granted within BOUND cycles, while no shared tag comes back. A miss on
-// the bank says nothing of the tag pool, which a head on a reserved tag does
-// not need.
+// tag is its own. Func 159 reserves credits until 62 shared credits above the
+// floor are free, and a 4 KB read of func 158 misses its way to the hold on
+// credits after one credit back. 1-byte completions of reads in the free
+// tag's bank then write the bank back at every edge for WRITES cycles. The
+// 64th byte of each of those reads gives back one shared credit, which makes
+// the credit pool live, so the held head is replayed and misses on its bank.
+// Once the writes stop, 66 shared credits above the floor cover its part and
+// its bank is open, and it must be granted within BOUND cycles, while no
+// shared tag comes back. A miss on the bank says nothing of the tag pool,
+// which a head on a reserved tag does not need.
 task automatic credit_holder_on_bank();
   localparam int HEAD = 158;
   localparam int SILENT = 159;
@@ -3501,8 +3526,8 @@ task automatic credit_holder_on_bank();
       i--;
     end
 
-  // leave 62 shared credits
-  cfg_write(0, SILENT, quota_word(0, shared_free() - 62, 2048));
+  // leave 62 shared credits above the floor
+  cfg_write(0, SILENT, quota_word(0, shared_free() - 62 - floor_credits(), 2048));
   cfg_wait();
 
   // One credit back keeps the pool live while the head misses its way to
@@ -3549,19 +3574,19 @@ endtask
 
 // Func 168 reserves 121 credits and no tag, and func 121 reserves one tag
 // that it never uses. The first 4 KB read of func 168, within its
-// reservation, takes a shared tag, func 120 leaves 32 shared credits, and
-// 128-byte reads of funcs 160 to 167 within their own reservations take
-// every other shared tag, so the one free tag is that of func 121. A second
-// 4 KB read of func 168 then waits on a shared tag with a shared part of 7
-// credits, misses at three releases of its own first read and takes the
-// hold. Its part stays 64, because it never misses on credits. 1-byte
-// completions then write the free tag's bank back at every edge, and among
-// them the last completion of a filler read in that bank frees a shared tag
-// there, with reserved credits only. The tag opens the tag pool, so the
-// holder is replayed and misses on its bank. Once the writes stop it must be
-// granted within BOUND cycles with 4 shared credits, although no shared
-// credit has come back for the whole wait and the 32 free do not cover a
-// part of 64. A miss on the bank says that both pools passed.
+// reservation, takes a shared tag, func 120 leaves 32 shared credits above
+// the floor, and 128-byte reads of funcs 160 to 167 within their own
+// reservations take every other shared tag, so the one free tag is that of
+// func 121. A second 4 KB read of func 168 then waits on a shared tag with a
+// shared part of 7 credits, misses at three releases of its own first read
+// and takes the hold. Its part stays 64, because it never misses on credits.
+// 1-byte completions then write the free tag's bank back at every edge, and
+// among them the last completion of a filler read in that bank frees a
+// shared tag there, with reserved credits only. The tag opens the tag pool,
+// so the holder is replayed and misses on its bank. Once the writes stop it
+// must be granted within BOUND cycles with 4 shared credits, although no
+// shared credit has come back for the whole wait and the 32 above the floor
+// do not cover a part of 64. A miss on the bank says that both pools passed.
 task automatic tag_holder_on_bank();
   localparam int FILLER = 120;
   localparam int SILENT = 121;
@@ -3599,11 +3624,11 @@ task automatic tag_holder_on_bank();
   for (int i = 0; i < WRITER_FUNCS; i++)
     host_hold[FIRST_WRITER + i] = 1;
 
-  // func 168 takes a shared tag, func 120 leaves 32 shared credits
+  // func 168 takes a shared tag, func 120 leaves 32 shared credits above the floor
   send(1, HEAD, 4096);
   wait_granted(HEAD, 200);
   own = take_held(HEAD);
-  leave_shared(FILLER, SILENT, 1, 32);
+  leave_shared(FILLER, SILENT, 1, 32 + floor_credits());
 
   // A read that finds no free tag at all fails on its bank with a wake at
   // once, which a hold replays whatever the pools hold. The fillers
@@ -3656,7 +3681,7 @@ task automatic tag_holder_on_bank();
   while (cpl_sched.size() > 0)
     @(posedge clk);
   last_write = last_cpl_cycle;
-  opened_free = shared_free();
+  opened_free = shared_free() - floor_credits();
   expect_true(queued(HEAD) == 1,
               $sformatf("func %0d granted while bank %0d, which holds every free tag, was written back", HEAD, bank));
 
@@ -3664,11 +3689,11 @@ task automatic tag_holder_on_bank();
   while (queued(HEAD) > 0 && cycle - last_write < BOUND)
     @(posedge clk);
   expect_true(queued(HEAD) == 0,
-              $sformatf("held func %0d not granted within %0d cycles of the last write-back of bank %0d, with a shared tag and %0d shared credits free, below its held part of 64",
+              $sformatf("held func %0d not granted within %0d cycles of the last write-back of bank %0d, with a shared tag and %0d shared credits free above the floor, below its held part of 64",
                         HEAD, BOUND, bank, opened_free));
   if (queued(HEAD) == 0)
-    $display("    func %0d granted %0d cycles after the last write-back of bank %0d, %0d shared credits free", HEAD,
-             func_granted[HEAD] - last_write, bank, opened_free);
+    $display("    func %0d granted %0d cycles after the last write-back of bank %0d, %0d shared credits free above the floor",
+             HEAD, func_granted[HEAD] - last_write, bank, opened_free);
 
   // give everything back
   foreach (writer[i])
@@ -3688,18 +3713,18 @@ task automatic tag_holder_on_bank();
 endtask
 
 // Funcs 236 and 239 reserve 64 and 128 credits and no tags, and their 4 KB
-// reads take the two shared tags, while func 120 leaves 63 shared credits. A
-// second read of func 239 waits on a shared tag, misses at three releases of
-// its own and takes the hold with a part of 64. Neither pool is live after
-// that, so the holder is not replayed, and a one-credit read of func 121 on
-// a reserved tag passes although it takes the held part. A bucket write to
-// func 239 that keeps its values then turns the holder's record into a wake
-// at once. A miss keeps the record, so the holder is replayed back to back
-// and keeps its part at all times after its second miss. A second
-// one-credit read of func 121 must then wait while func 239 holds, and both
-// must be granted once a shared tag comes back. The ports do not show the
-// edges of a held replay, so the case reads the part kept at all times
-// rather than the part kept while one replay is in flight.
+// reads take the two shared tags, while func 120 leaves 63 shared credits
+// above the floor. A second read of func 239 waits on a shared tag, misses at
+// three releases of its own and takes the hold with a part of 64. Neither
+// pool is live after that, so the holder is not replayed, and a one-credit
+// read of func 121 on a reserved tag passes although it takes the held part.
+// A bucket write to func 239 that keeps its values then turns the holder's
+// record into a wake at once. A miss keeps the record, so the holder is
+// replayed back to back and keeps its part at all times after its second
+// miss. A second one-credit read of func 121 must then wait while func 239
+// holds, and both must be granted once a shared tag comes back. The ports do
+// not show the edges of a held replay, so the case reads the part kept at all
+// times rather than the part kept while one replay is in flight.
 task automatic woken_holder_keeps_part();
   localparam int FILLER = 120;
   localparam int SILENT = 121;
@@ -3729,14 +3754,15 @@ task automatic woken_holder_keeps_part();
   host_hold[TAKER] = 1;
   host_hold[HEAD] = 1;
 
-  // funcs 236 and 239 take the shared tags, func 120 leaves 63 shared credits
+  // funcs 236 and 239 take the shared tags, func 120 leaves 63 shared
+  // credits above the floor
   send(0, TAKER, 4096);
   send(1, HEAD, 4096);
   wait_granted(TAKER, 200);
   wait_granted(HEAD, 200);
   taken = take_held(TAKER);
   own = take_held(HEAD);
-  draw_shared(0, FILLER, shared_free() - 63, DRAW_LIMIT);
+  draw_shared(0, FILLER, shared_free() - 63 - floor_credits(), DRAW_LIMIT);
 
   // send the second read once the tag pool's window has closed
   wait_cycles(QUIET);
@@ -3973,3 +3999,196 @@ task automatic test_order();
   stop_feeds();
   rsp_random = 0;
 endtask
+
+// Shared-pool floor
+
+// Hold reads of new functions on port 1 until the free shared credits are down to target
+task automatic fill_shared(int target, ref int filler);
+  int credits;
+  while (model.shared_cred_free() > target) begin
+    credits = model.shared_cred_free() - target;
+    if (credits > 64)
+      credits = 64;
+    host_hold[filler] = 1;
+    send(1, filler, 64 * credits);
+    wait_granted(filler, 200);
+    filler++;
+  end
+endtask
+
+// Return shared credits from the held filler reads, one 64-byte completion a
+// credit, leaving every read at least one credit
+task automatic return_credits(int credits);
+  int take;
+  longint due;
+  due = cycle;
+  foreach (held_q[i]) begin
+    if (credits == 0)
+      break;
+    take = model.t_bytes[held_q[i].tag] / 64 - 1;
+    if (held_q[i].func < 100 || take <= 0)
+      continue;
+    if (take > credits)
+      take = credits;
+    schedule_cpl(held_q[i].tag, 64 * take, 0, due);
+    credits -= take;
+    due++;
+  end
+  if (credits > 0)
+    model.fail($sformatf("filler reads hold %0d credits too few to return", credits));
+  wait_cycles(20);
+endtask
+
+// Send a read and check that it passes at once or waits, as the floor gives
+task automatic floor_read(int port, int func, int len, string name, output bit waiting);
+  int shared_part;
+  int free;
+  longint latency;
+
+  shared_part = model.shared_need(func, len);
+  free = model.shared_cred_free();
+  waiting = !model.floor_passes(shared_part, free);
+  send(port, func, len);
+  if (!waiting) begin
+    wait_granted(func, 100);
+    latency = func_granted[func] - func_accepted[func] - 1;
+    $display("    %s: %0d shared of %0d free, granted after %0d cycles", name, shared_part, free, latency);
+    expect_true(latency <= 8, $sformatf("%s: read waited %0d cycles with the floor clear", name, latency));
+  end else begin
+    wait_cycles(60);
+    $display("    %s: %0d shared of %0d free, waiting", name, shared_part, free);
+    expect_true(queued(func) == 1, $sformatf("%s: %0d shared credits granted with %0d free", name, shared_part, free));
+  end
+endtask
+
+// Return credits until the waiting read may pass, the last one alone, and
+// expect the read at once after it
+task automatic floor_wake(int func, int shared_part, string name);
+  int short_by;
+  int free;
+  longint release_edge;
+
+  // a read that passed early has failed already
+  if (queued(func) == 0)
+    return;
+  short_by = shared_part + SHARED_FLOOR + 1 - model.shared_cred_free();
+  if (short_by > 1) begin
+    return_credits(short_by - 1);
+    wait_cycles(40);
+    expect_true(queued(func) == 1,
+                $sformatf("%s: granted with %0d free, one credit short", name, model.shared_cred_free()));
+  end
+  free = model.shared_cred_free() + 1;
+  return_credits(1);
+  release_edge = last_cpl_cycle;
+  wait_granted(func, 100);
+  $display("    %s: granted %0d cycles after the release that made %0d free", name,
+           func_granted[func] - release_edge, free);
+endtask
+
+// Func 96 past its reservation and funcs 97 and 98 at their boundaries,
+// against the floor
+task automatic shared_floor();
+  localparam int PAST = 96;
+  localparam int EDGE = 97;
+  localparam int SPLIT = 98;
+  int margins [4] = '{258, 257, 256, 255};
+  held_t reserved_read;
+  held_t h;
+  int filler;
+  int shared_part;
+  bit waiting;
+  bit pass;
+  longint base;
+  longint latency;
+
+  $display("  floor of the shared pool, func %0d past its 64 reserved credits", PAST);
+  cfg_write(0, PAST, quota_word(0, 64, 2048));
+  cfg_wait();
+  host_hold[PAST] = 1;
+  send(0, PAST, 4096);
+  wait_granted(PAST, 200);
+  reserved_read = take_held(PAST);
+
+  // free count minus shared part at 258, 257, 256 and 255
+  filler = 100;
+  foreach (margins[i]) begin
+    fill_shared(SHARED_FLOOR + 63, filler);
+    shared_part = model.shared_cred_free() - margins[i];
+    floor_read(0, PAST, 64 * shared_part, $sformatf("%0d left after the draw", margins[i]), waiting);
+    if (waiting)
+      floor_wake(PAST, shared_part, $sformatf("%0d left after the draw", margins[i]));
+    h = take_held(PAST);
+    schedule_cpl(h.tag, h.len, 0, cycle);
+    wait_cycles(20);
+  end
+
+  // A release of two credits lets the 4 KB read pass only when it lands at
+  // the read's decision edge or before (offsets up to +1).
+  $display("  release of two credits around the decision of a read that needs them");
+  for (int offset = 0; offset <= 2; offset++) begin
+    fill_shared(SHARED_FLOOR + 63, filler);
+    pass = model.floor_passes(64, model.shared_cred_free() + (offset <= 1 ? 2 : 0));
+    h.tag = -1;
+    foreach (held_q[i])
+      if (h.tag < 0 && held_q[i].func >= 100 && model.t_bytes[held_q[i].tag] >= 192)
+        h = held_q[i];
+    @(negedge clk);
+    #(period_ns * clk_scale / 4.0);
+    base = cycle;
+    schedule_cpl(h.tag, 128, 0, base + 5 + offset);
+    repeat (3) @(negedge clk);
+    #(period_ns * clk_scale / 4.0);
+    send(0, PAST, 4096);
+    wait_granted(PAST, 200);
+    expect_true(func_accepted[PAST] == base + 4 && last_cpl_cycle == base + 5 + offset,
+                $sformatf("offset %0d: read accepted at %0d, completion at %0d, planned %0d and %0d",
+                          offset, func_accepted[PAST], last_cpl_cycle, base + 4, base + 5 + offset));
+    latency = func_granted[PAST] - func_accepted[PAST] - 1;
+    $display("    offset %0d: granted after %0d cycles", offset, latency);
+    if (pass)
+      expect_true(latency == 7, $sformatf("offset %0d: read waited %0d cycles, the release covers it", offset, latency));
+    else
+      expect_true(latency > 7, $sformatf("offset %0d: read passed before the release that it needs", offset));
+    h = take_held(PAST);
+    schedule_cpl(h.tag, h.len, 0, cycle);
+    wait_cycles(20);
+  end
+
+  // Raising the reservations of funcs 97 and 98 takes the pool below the
+  // floor. Their reserved reads still pass, and the first shared credit
+  // waits, also when it comes in one read with the last reserved one.
+  $display("  funcs %0d and %0d at their reservations with the pool below the floor", EDGE, SPLIT);
+  fill_shared(SHARED_FLOOR + 63, filler);
+  cfg_write(0, EDGE, quota_word(0, 128, 2048));
+  cfg_write(0, SPLIT, quota_word(0, 64, 2048));
+  cfg_wait();
+  host_hold[EDGE] = 1;
+  host_hold[SPLIT] = 1;
+  floor_read(2, EDGE, 4096, "64 reserved", waiting);
+  floor_read(2, EDGE, 4032, "63 reserved", waiting);
+  floor_read(2, EDGE, 64, "last reserved credit", waiting);
+  floor_read(2, EDGE, 64, "one credit past the reservation", waiting);
+  if (waiting)
+    floor_wake(EDGE, 1, "one credit past the reservation");
+  floor_read(3, SPLIT, 4032, "63 of 64 reserved", waiting);
+  floor_read(3, SPLIT, 128, "one reserved and one shared", waiting);
+  if (waiting)
+    floor_wake(SPLIT, 1, "one reserved and one shared");
+
+  // give everything back
+  host_hold[EDGE] = 0;
+  host_hold[SPLIT] = 0;
+  release_held(EDGE);
+  release_held(SPLIT);
+  schedule_cpl(reserved_read.tag, reserved_read.len, 0, cycle + 8);
+  host_hold[PAST] = 0;
+  for (int f = 100; f < filler; f++)
+    host_hold[f] = 0;
+  release_held();
+  wait_idle(3000);
+  cfg_write(0, PAST, quota_word(0, 0, 2048));
+  cfg_write(0, EDGE, quota_word(0, 0, 2048));
+  cfg_write(0, SPLIT, quota_word(0, 0, 2048));
+  cfg_wait();
+endtask
