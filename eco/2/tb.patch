diff --git a/tb/README.rst b/tb/README.rst
index 4fae42f..df3669c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,11 +27,11 @@ watchdog ends every run. The bench runs in two-state and in four-state
 simulation; in the four-state one it also catches unknown outputs.
 
 The model follows the change orders up to the number in the define
-``RTP_ECO``: 0 for none, 1 for the shared-pool floor. It is 1 unless you
-define it, to match the RTL of this tree. To run the bench on the RTL
-before the change, define it as 0 (``-DRTP_ECO=0`` in Verilator and in the
-four-state simulator). The checks and cases that the change adds are listed
-under `Change orders`_.
+``RTP_ECO``: 0 for none, 1 for the shared-pool floor, 2 for the floor and
+the rounded arbiter charge. It is 2 unless you define it, to match the RTL
+of this tree. To run the bench on the RTL before a change, define it as 0
+or 1 (``-DRTP_ECO=0`` in Verilator and in the four-state simulator). The
+checks and cases that the changes add are listed under `Change orders`_.
 
 What every run checks
 ---------------------
@@ -210,7 +210,8 @@ Run             What it does
                 shared credits that then misses on shared tags (see `Protocol model
                 counterexamples`_). Last, the draws and replays beside a held head,
                 described below.
-``order``       Back-to-back requests after idle against an 8 KB burst, one function
+``order``       The arbiter's order of grants (see `Change orders`_), then
+                back-to-back requests after idle against an 8 KB burst, one function
                 issuing every cycle while its own read returns in 16 completions, the
                 protocol models' counterexamples, rate-limited functions with mixed
                 lengths on all ports, and random traffic with split completions and
@@ -609,6 +610,19 @@ slow host at the floor                  ``slowhost`` The reads in flight hold at
                                                      ``FIGURE slowhost_<phase>_shared_free_min``, the
                                                      fewest shared credits that a draw left free in its
                                                      window.
+rounded charge, 1 to 4,096 bytes        ``order``    Right after the first grant, ports 1 to 6 stream
+                                                     reads of 1, 63, 64, 65, 4,095 and 4,096 bytes of
+                                                     their own functions from deficit zero, port 0
+                                                     having won last. The first 600 grants must come
+                                                     from the ports in the order of the model's
+                                                     arbiter, which charges ``64 x c`` bytes, and each
+                                                     port's share must match. Ports 1 to 3 then get 64
+                                                     grants a round and port 4 gets 32.
+charge across a refill                  ``order``    In the same run ports 5 and 6 have weight 8,191.
+                                                     Charged 4,096, both carry -1 across the first
+                                                     refill and take one grant in that round. A charge
+                                                     of 4,095 would leave port 5 at 1 and give it a
+                                                     second grant ahead of port 1.
 ======================================= ============ =====================================================
 
 Protocol model counterexamples
diff --git a/tb/rtp_ref_model.sv b/tb/rtp_ref_model.sv
index 53a9e38..08b751b 100644
--- a/tb/rtp_ref_model.sv
+++ b/tb/rtp_ref_model.sv
@@ -2,10 +2,11 @@
 
 `timescale 1ns/1ps
 
-// Change orders that the model follows: 0 none, 1 the shared-pool floor.
-// Define RTP_ECO as 0 to run this bench on the RTL before the change.
+// Change orders that the model follows: 0 none, 1 the shared-pool floor,
+// 2 the floor and the rounded arbiter charge. Define RTP_ECO as 0 or 1 to
+// run this bench on the RTL before these changes.
 `ifndef RTP_ECO
-`define RTP_ECO 1
+`define RTP_ECO 2
 `endif
 
 package rtp_ref_pkg;
@@ -152,6 +153,10 @@ package rtp_ref_pkg;
     longint latency_max;
     int shared_free_min;
 
+    // arbiter mirror, valid only while the bench keeps a known set of ports waiting
+    longint deficit[PORTS];
+    int last_port;
+
     function new();
       max_errors = 20;
       errors = 0;
@@ -206,6 +211,9 @@ package rtp_ref_pkg;
       rsp_data_due = 0;
       last_activity = cycle;
       shared_free_min = CREDITS;
+      for (int p = 0; p < PORTS; p++)
+        deficit[p] = 0;
+      last_port = -1;
     endfunction
 
     // Time reference
@@ -316,6 +324,44 @@ package rtp_ref_pkg;
       return ECO < 1 || shared_part == 0 || free - shared_part > SHARED_FLOOR;
     endfunction
 
+    // Arbiter
+
+    function longint charge(int len);
+      return ECO >= 2 ? longint'((len + 63) / 64 * 64) : longint'(len);
+    endfunction
+
+    // Next choice of the deficit round robin, for ports that wait in every
+    // cycle with heads of the given lengths
+    function int arbiter_choose(bit [PORTS-1:0] waiting, int len[PORTS]);
+      bit [PORTS-1:0] eligible;
+      int pick;
+      eligible = '0;
+      for (int p = 0; p < PORTS; p++)
+        eligible[p] = waiting[p] && deficit[p] >= 0;
+
+      // refill in the same cycle when no waiting port is eligible
+      if (eligible == '0) begin
+        for (int p = 0; p < PORTS; p++)
+          if (waiting[p])
+            deficit[p] += weight[p];
+        eligible = waiting;
+      end
+
+      // round robin after the last winner
+      pick = -1;
+      for (int p = last_port + 1; p < PORTS && pick < 0; p++)
+        if (eligible[p])
+          pick = p;
+      for (int p = 0; p < PORTS && pick < 0; p++)
+        if (eligible[p])
+          pick = p;
+      if (pick >= 0) begin
+        deficit[pick] -= charge(len[pick]);
+        last_port = pick;
+      end
+      return pick;
+    endfunction
+
     function void grant(logic [93:0] data, longint cycle);
       int tag;
       int func;
diff --git a/tb/rtp_tb.sv b/tb/rtp_tb.sv
index 9871c25..69d3fe7 100644
--- a/tb/rtp_tb.sv
+++ b/tb/rtp_tb.sv
@@ -170,6 +170,8 @@ module rtp_tb;
   int watch_func;
   int watch_lens [$];
   longint watch_cycles [$];
+  bit order_watch;
+  int order_ports [$];
 
   // configuration response checks
   logic last_rsp_valid;
@@ -242,6 +244,7 @@ module rtp_tb;
       func_granted[f] = 0;
     end
     watch_func = -1;
+    order_watch = 0;
   end
 
   // Ticks, none while ref_rst_n is low
@@ -380,6 +383,8 @@ module rtp_tb;
       if (model.pending.exists(gnt_data[80:17])) begin
         port_grants[model.pending[gnt_data[80:17]].port]++;
         func_bytes[gnt_data[16:9]] += gnt_data[93:81];
+        if (order_watch)
+          order_ports.push_back(model.pending[gnt_data[80:17]].port);
         if (large_watch && gnt_data[93:81] == 4096) begin
           large_grants++;
 
diff --git a/tb/rtp_tb_tests.svh b/tb/rtp_tb_tests.svh
index 5f6f437..2fab623 100644
--- a/tb/rtp_tb_tests.svh
+++ b/tb/rtp_tb_tests.svh
@@ -3864,6 +3864,7 @@ task automatic test_order();
 
   start_run();
   first_grant();
+  charge_order();
   host_latency = 10;
 
   // back-to-back requests after idle take the refill once
@@ -4192,3 +4193,84 @@ task automatic shared_floor();
   cfg_write(0, SPLIT, quota_word(0, 0, 2048));
   cfg_wait();
 endtask
+
+// Arbiter charge
+
+// Ports 1 to 6 have not been chosen since the reset, so their deficits are
+// zero, and port 0 won last. Each streams reads of one length, and the grants
+// must come in the order that the model's arbiter gives. At weight 4,096 the
+// rounded charge gives ports 1, 2 and 3 (1, 63 and 64 bytes) 64 grants a
+// round each and port 4 (65 bytes) 32. Ports 5 and 6 (4,095 and 4,096 bytes)
+// at weight 8,191 carry -1 across the first refill and take one grant in
+// that round, where a charge of 4,095 would leave port 5 at 1 and give it two.
+task automatic charge_order();
+  localparam int GRANTS = 600;
+  int lens [PORTS] = '{64, 1, 63, 64, 65, 4095, 4096, 64};
+  int weights [PORTS] = '{4096, 4096, 4096, 4096, 4096, 8191, 8191, 4096};
+  bit [PORTS-1:0] waiting;
+  int expected [$];
+  int expected_count [PORTS];
+  int seen_count [PORTS];
+  int mismatch;
+  int waited;
+
+  $display("  grant order of ports with lengths 1, 63, 64, 65, 4095 and 4096");
+  for (int p = 1; p < 7; p++)
+    if (weights[p] != RESET_WEIGHT)
+      cfg_write(2, p, weights[p]);
+  cfg_wait();
+
+  // the model's arbiter from the same start
+  waiting = 8'b0111_1110;
+  model.last_port = 0;
+  for (int p = 1; p < 7; p++)
+    model.deficit[p] = 0;
+  for (int i = 0; i < GRANTS; i++)
+    expected.push_back(model.arbiter_choose(waiting, lens));
+
+  // every port starts in the same cycle and keeps a head waiting
+  order_ports.delete();
+  order_watch = 1;
+  for (int p = 1; p < 7; p++)
+    feed(p, 160 + p, 4, 8, lens[p], lens[p], 0);
+  waited = 0;
+  while (order_ports.size() < GRANTS && waited < 20000) begin
+    @(posedge clk);
+    waited++;
+  end
+  stop_feeds();
+  order_watch = 0;
+  if (order_ports.size() < GRANTS)
+    model.fail($sformatf("only %0d of %0d grants in the arbiter order run", order_ports.size(), GRANTS));
+
+  // first grant out of order, then the share of each port
+  mismatch = -1;
+  for (int i = 0; i < GRANTS && i < order_ports.size(); i++)
+    if (mismatch < 0 && order_ports[i] != expected[i])
+      mismatch = i;
+  if (mismatch >= 0)
+    model.fail($sformatf("grant %0d of the order run went to port %0d (%0d bytes), the arbiter gives port %0d (%0d bytes)",
+                         mismatch, order_ports[mismatch], lens[order_ports[mismatch]], expected[mismatch],
+                         lens[expected[mismatch]]));
+  for (int p = 0; p < PORTS; p++) begin
+    expected_count[p] = 0;
+    seen_count[p] = 0;
+  end
+  for (int i = 0; i < GRANTS && i < order_ports.size(); i++) begin
+    expected_count[expected[i]]++;
+    seen_count[order_ports[i]]++;
+  end
+  for (int p = 1; p < 7; p++) begin
+    $display("    port %0d, %0d bytes at weight %0d: %0d of the first %0d grants, model %0d",
+             p, lens[p], weights[p], seen_count[p], GRANTS, expected_count[p]);
+    expect_true(seen_count[p] == expected_count[p],
+                $sformatf("port %0d with %0d-byte reads got %0d grants, the arbiter gives %0d",
+                          p, lens[p], seen_count[p], expected_count[p]));
+  end
+
+  wait_idle(5000);
+  for (int p = 1; p < 7; p++)
+    if (weights[p] != RESET_WEIGHT)
+      cfg_write(2, p, RESET_WEIGHT);
+  cfg_wait();
+endtask
