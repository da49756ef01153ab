// Runs of the top-level testbench

// Sustained workload

task automatic test_workload();
  real grant_rate;
  real cpl_rate;
  real one_port_rate;
  real one_port_cpl;

  start_run();
  first_grant();

  // stream 4 KB reads on all eight ports at the reset weights
  $display("  eight ports streaming 4096-byte reads");
  host_latency = 12;
  for (int p = 0; p < 8; p++)
    feed(p, p, 32, 8, 4096, 4096, 0);
  wait_cycles(400);
  measure(8000, grant_rate, cpl_rate);
  $display("  eight ports: %0.4f grants and %0.4f completions per cycle", grant_rate, cpl_rate);

  // one port alone
  $display("  port 0 streaming alone");
  for (int p = 1; p < 8; p++)
    feed_on[p] = 0;
  feed(0, 0, 128, 1, 4096, 4096, 0);
  wait_cycles(300);
  measure(3000, one_port_rate, one_port_cpl);
  $display("  one port: %0.4f grants and %0.4f completions per cycle", one_port_rate, one_port_cpl);

  $display("FIGURE grant_rate %0.4f", grant_rate);
  $display("FIGURE completion_rate %0.4f", cpl_rate);
  $display("FIGURE grant_rate_one_port %0.4f", one_port_rate);
  expect_true(grant_rate >= 0.998, $sformatf("grant rate %0.4f below 0.998 with eight ports", grant_rate));
  expect_true(cpl_rate >= 0.998, $sformatf("completion rate %0.4f below 0.998", cpl_rate));
  expect_true(one_port_rate >= 0.998, $sformatf("grant rate %0.4f below 0.998 with one port", one_port_rate));
endtask

// Sustained overload with a slow host

// Edges from the decision of a grant to the release of its credits, beyond
// the host latency: two to the bench's sample of gnt_valid and four from the
// completion's acceptance to the release (C0 to C3).
localparam int RELEASE_DELAY = 6;

// Each window holds at least this many grants at the bound, so that one
// grant is under 0.3% of the count. In the mix one grant is up to 64 credits.
localparam int WINDOW_GRANTS = 350;

task automatic test_slowhost();
  int latencies [4] = '{24, 32, 64, 200};

  start_run();
  first_grant();
  foreach (latencies[i])
    slow_phase($sformatf("4k_%0d", latencies[i]), 4096, latencies[i]);
  slow_phase("256_2000", 256, 2000);
  slow_mix("mix_64", 64);
endtask

// Credits that the reads in flight may hold together
function automatic int flight_credits();
  return CREDITS;
endfunction

// Reads of the given credits that may be in flight together
function automatic int flight_reads(int credits);
  int reads;
  reads = flight_credits() / credits;
  return reads < TAGS ? reads : TAGS;
endfunction

// Whole round trips that hold WINDOW_GRANTS quanta at the bound
function automatic int window_cycles(int trip, real bound, int quantum);
  int trips;
  trips = int'($ceil(real'(WINDOW_GRANTS * quantum) / (bound * real'(trip))));
  return trips * trip;
endfunction

// Warm up in blocks of whole round trips, at least 200 cycles each, until
// the mean of the reads in flight over a block is within 3% or one read of
// the block before. A phase that has not settled after eight blocks fails,
// because its window would not give the steady rate.
task automatic warm_up(string name, int trip);
  int block;
  int blocks;
  bit settled;
  longint sum;
  real mean;
  real mean_before;
  real change;

  block = trip * ((200 + trip - 1) / trip);
  mean_before = -1.0;
  settled = 0;
  blocks = 0;
  while (!settled && blocks < 8) begin
    sum = 0;
    repeat (block) begin
      @(posedge clk);
      sum += model.outstanding;
    end
    blocks++;
    mean = real'(sum) / real'(block);
    change = mean > mean_before ? mean - mean_before : mean_before - mean;
    settled = mean_before >= 0.0 && change <= 1.0 + 0.03 * mean_before;
    mean_before = mean;
  end
  $display("    warm-up of %0d cycles, %0.1f reads in flight on average", block * blocks, mean);
  expect_true(settled, $sformatf("%s: reads in flight still moving after %0d cycles of warm-up", name, block * blocks));
endtask

// Drain the backlog with the host back at 12 cycles
task automatic drain_slow();
  stop_feeds();
  host_latency = 12;
  wait_idle(20000);
endtask

// Eight ports stream reads of one length, each cycling its 32 functions
task automatic slow_phase(string name, int len, int latency);
  int reads;
  int trip;
  int window;
  real bound;
  real rate;
  real cpl_rate;

  reads = flight_reads((len + 63) / 64);
  trip = latency + RELEASE_DELAY;
  bound = real'(reads) / real'(trip);
  if (bound > 1.0)
    bound = 1.0;
  window = window_cycles(trip, bound, 1);
  $display("  %s: %0d-byte reads, host at %0d cycles, %0d reads in flight allow %0.4f grants a cycle",
           name, len, latency, reads, bound);

  // load, settle, measure
  host_latency = latency;
  for (int p = 0; p < 8; p++)
    feed(p, p, 32, 8, len, len, 0);
  warm_up(name, trip);
  measure(window, rate, cpl_rate);
  $display("    %0.4f grants and %0.4f completions a cycle over %0d cycles, round trip %0d",
           rate, cpl_rate, window, trip);
  drain_slow();

  $display("FIGURE slowhost_%s_rate %0.4f", name, rate);
  $display("FIGURE slowhost_%s_bound %0.4f", name, bound);
  expect_true(rate >= 0.98 * bound, $sformatf("%s: %0.4f grants a cycle, %0d reads in flight allow %0.4f",
                                               name, rate, reads, bound));
endtask

// Bound on the wait of a read that heads its list on the shared pool: three
// scanner rounds to be starved, then one hold of each slot that can hold a
// waiting head, each after at most 128 cycles of the pointer and lasting one
// round trip and 24 cycles. A round takes 40 cycles a slot whose list is
// streamed, 5,120 for 128 slots, so at 64 cycles the bound is 43,776. A case
// in which no list is streamed can give a round of two cycles a slot.
function automatic int starve_cycles(int latency, int holds = 128, int round = 128 * 40);
  return 3 * round + holds * (128 + latency + RELEASE_DELAY + 24);
endfunction

// Ports 0 to 3 stream 256-byte reads and ports 4 to 7 4 KB reads. At equal
// weights the arbiter gives each port 4,096 bytes a round, so a round is 68
// grants carrying 512 credits. Every 4 KB read must be granted within
// starve_cycles of the later of its acceptance and the previous grant of its
// function.
task automatic slow_mix(string name, int latency);
  int lens [8] = '{256, 256, 256, 256, 4096, 4096, 4096, 4096};
  int round_grants;
  int round_credits;
  int trip;
  int window;
  real pool_bound;
  real grant_bound;
  real bound;
  longint credits_before;
  real credit_rate;
  real rate;
  real cpl_rate;

  // credits a cycle that the pool and one grant a cycle allow
  round_grants = 0;
  round_credits = 0;
  for (int p = 0; p < 8; p++) begin
    round_grants += RESET_WEIGHT / lens[p];
    round_credits += RESET_WEIGHT / lens[p] * ((lens[p] + 63) / 64);
  end
  trip = latency + RELEASE_DELAY;
  pool_bound = real'(flight_credits()) / real'(trip);
  grant_bound = real'(round_credits) / real'(round_grants);
  bound = pool_bound < grant_bound ? pool_bound : grant_bound;
  window = window_cycles(trip, bound, 64);
  $display("  %s: 256-byte reads on ports 0 to 3, 4 KB reads on ports 4 to 7, host at %0d cycles", name, latency);
  $display("    %0d credits in flight allow %0.3f credits a cycle, one grant a cycle %0.3f", flight_credits(), pool_bound, grant_bound);

  // load, settle, measure
  host_latency = latency;
  large_grants = 0;
  large_wait_max = 0;
  large_watch = 1;
  for (int p = 0; p < 8; p++)
    feed(p, p, 32, 8, lens[p], lens[p], 0);
  warm_up(name, trip);
  credits_before = credit_count;
  measure(window, rate, cpl_rate);
  credit_rate = real'(credit_count - credits_before) / real'(window);
  $display("    %0.3f credits and %0.4f grants a cycle over %0d cycles", credit_rate, rate, window);
  drain_slow();
  large_watch = 0;
  $display("    %0d reads of 4 KB granted at most %0d cycles after acceptance or the grant before, the bound is %0d",
           large_grants, large_wait_max, starve_cycles(latency));

  $display("FIGURE slowhost_%s_credit_rate %0.3f", name, credit_rate);
  $display("FIGURE slowhost_%s_bound %0.3f", name, bound);
  $display("FIGURE slowhost_%s_large_wait %0d", name, large_wait_max);
  expect_true(credit_rate >= 0.98 * bound, $sformatf("%s: %0.3f credits a cycle, the bound is %0.3f",
                                                      name, credit_rate, bound));
  expect_true(large_grants > 0, $sformatf("%s: no 4 KB read granted", name));
  expect_true(large_wait_max <= starve_cycles(latency), $sformatf("%s: a 4 KB read waited %0d cycles, above %0d",
                                                                  name, large_wait_max, starve_cycles(latency)));
endtask

// Latency without contention

task automatic test_latency();
  longint worst;
  int exact;
  int lens [3] = '{64, 4096, 1};

  start_run();
  first_grant();
  host_latency = 4;
  model.latency_max = 0;

  // one request at a time on every port
  exact = 0;
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < 3; k++) begin
      send(p, 16 * p + k, lens[k]);
      wait_granted(16 * p + k, 100);
      if (func_granted[16 * p + k] - func_accepted[16 * p + k] == 8)
        exact++;
      wait_cycles(20);
    end

  // The bench samples gnt_valid one edge after the grant register loads it.
  worst = model.latency_max - 1;
  $display("FIGURE grant_latency_cycles %0d", worst);
  $display("  %0d of 24 grants at exactly 7 cycles", exact);
  expect_true(worst <= 8, $sformatf("grant latency %0d cycles above 8", worst));

  // A scrubber slot may delay one of these requests by a cycle.
  expect_true(exact >= 22, $sformatf("only %0d of 24 grants came 7 cycles after acceptance", exact));
endtask

// Core reset, then time-reference reset, each alone in mid-traffic

task automatic test_reset();
  start_run();
  first_grant();
  core_reset_cases();
  wait_idle(2000);
  ref_reset_case();
endtask

// Core reset alone

task automatic core_reset_cases();
  int late_tag;
  longint drops;
  longint tick_assert;
  longint tick_release;

  // Assert rst_n while 48 heads fail one a cycle, so that every stage of
  // the wake-tick divider holds a record. None of them may outlive the reset.
  $display("  rst_n while 48 heads fail back to back");
  for (int f = 144; f < 192; f++)
    cfg_write(1, f, bucket_word(256, 64, 0));
  cfg_wait();
  for (int k = 0; k < 6; k++)
    for (int p = 0; p < 8; p++)
      send(p, 144 + 8 * k + p, 4096);
  wait_idle(3000);
  for (int k = 0; k < 6; k++)
    for (int p = 0; p < 8; p++)
      send(p, 144 + 8 * k + p, 512);
  wait_cycles(28);
  tick_assert = model.ticks;
  pulse_core_reset(16);
  tick_release = model.ticks;
  first_grant();

  // The wake ticks recorded before the reset come due about 32 ticks later.
  // Nothing is deferred until then, so a record that outlived the reset
  // would replay a slot that holds no request.
  while (model.ticks < tick_release + tick_assert + 40)
    @(posedge clk);
  expect_true(model.pending.num() == 0, "reads still waiting after the core reset");

  // 4096 bytes of burst at 32 bytes a tick for functions 192 to 239
  for (int f = 192; f < 240; f++)
    cfg_write(1, f, bucket_word(512, 64, 0));
  cfg_wait();

  // many reads in flight, two completions each
  host_latency = 300;
  host_split = 128;
  for (int p = 0; p < 8; p++)
    feed(p, 8 + p, 16, 8, 256, 256, 0);
  wait_cycles(1500);
  $display("  %0d reads outstanding before rst_n", model.outstanding);
  expect_true(model.outstanding > 100, "too few reads in flight before the reset");

  // Empty the slow buckets, then send a read to each, so that heads wait on
  // the tick in every cycle around the reset.
  for (int k = 0; k < 6; k++)
    for (int p = 0; p < 8; p++)
      send(p, 192 + 8 * k + p, 4096);
  wait_cycles(100);
  for (int k = 0; k < 6; k++)
    for (int p = 0; p < 8; p++)
      send(p, 192 + 8 * k + p, 1024);
  wait_cycles(20);

  // The core counts ticks from the first reset on, so its wake ticks are
  // at most this far ahead.
  tick_assert = model.ticks - tick_release;

  // Requests, completions and a configuration read stay valid through the
  // reset, so each port sees an access in its first cycle after it.
  pre_reset_tags.delete();
  for (int t = 0; t < TAGS; t++)
    if (model.busy[t])
      pre_reset_tags.push_back(t);
  fork
    pulse_core_reset(16, 1);
    begin
      wait (rst_n === 1'b0);
      wait_cycles(7);
      cfg_read(0, 5);
      cfg_read(2, 3);
    end
  join
  tick_release = model.ticks;
  cfg_wait(DRAIN_CYCLES + 2000);

  // first grant only after the completion stream has been quiet
  while (!model.first_grant_seen && cycle < rst_high_edge + 3 * DRAIN_CYCLES)
    @(posedge clk);
  expect_true(model.first_grant_seen, "no grant after the core reset");
  drops = model.counter[0];
  $display("  %0d late completions dropped before the first grant", drops);
  expect_true(drops > 0, "no late completion reached the block after the reset");
  cfg_read(4, 0);
  cfg_wait();

  // a late completion after the first grant meets a free tag
  late_tag = -1;
  foreach (pre_reset_tags[i])
    if (!model.busy[pre_reset_tags[i]] && late_tag < 0)
      late_tag = pre_reset_tags[i];
  if (late_tag >= 0) begin
    schedule_cpl(late_tag, 128, 0, cycle);
    wait_cycles(10);
    cfg_read(4, 1);
    cfg_wait();
  end
  wait_cycles(1000);

  // a wake record that outlived the reset would come due by this tick
  while (model.ticks < tick_release + tick_assert + 40)
    @(posedge clk);

  // Probe the tick phase after the second reset, and again after a third
  // released half a tick later in ref_clk phase. Ticks that keep their phase
  // through a reset fail one of the two.
  $display("  tick phase after rst_n");
  stop_feeds();
  wait_idle(20000);
  host_latency = 12;
  host_split = 0;
  check_tick_phase(2, 244);
  wait_idle(2000);
  pulse_core_reset(16, 0, int'((release_ref_edge + 4) % 8));
  first_grant();
  check_tick_phase(2, 244);
endtask

// Number of the ref_clk edge that brings a tick after the release of rst_n
function automatic longint tick_ref_edge(longint tick);
  return release_ref_edge + 8 * tick + 2;
endfunction

// Send a read in the ref_clk period that follows the numbered edge
task automatic send_after_ref_edge(longint ref_edge, int port, int func, int len);
  if (ref_edges >= ref_edge)
    model.fail($sformatf("ref_clk edge %0d passed before the read could be sent", ref_edge));
  while (ref_edges < ref_edge)
    @(negedge ref_clk);
  @(negedge clk);
  #(period_ns * clk_scale / 4.0);
  send(port, func, len);
endtask

// With 64 bytes a tick, a 64-byte read sent two ref_clk periods ahead of a
// tick must wait for it, and one sent a period after the next tick must
// pass at once.
task automatic check_tick_phase(int port, int func);
  longint tick;
  longint latency;

  // 64 bytes a tick, 4 KB of burst
  cfg_write(1, func, bucket_word(1024, 64, 0));
  cfg_wait();

  // empty the bucket just after a tick
  tick = 1;
  while (tick_ref_edge(tick) < ref_edges + 2)
    tick++;
  send_after_ref_edge(tick_ref_edge(tick), port, func, 4096);
  wait_granted(func, 200);

  // A scrubber slot can add a cycle to a read that passes at once.
  for (int pair = 0; pair < 2; pair++) begin
    // ahead of a tick, the bucket is still empty
    send_after_ref_edge(tick_ref_edge(tick + 1) - 2, port, func, 64);
    wait_granted(func, 200);
    if (queued(func) == 0) begin
      latency = func_granted[func] - func_accepted[func] - 1;
      $display("    read sent ahead of tick %0d: granted after %0d cycles", tick + 1, latency);
      expect_true(latency > 8, $sformatf("read sent ahead of tick %0d passed at once, so the tick came early", tick + 1));
    end

    // after the next tick, its 64 bytes are there
    send_after_ref_edge(tick_ref_edge(tick + 2) + 1, port, func, 64);
    wait_granted(func, 200);
    if (queued(func) == 0) begin
      latency = func_granted[func] - func_accepted[func] - 1;
      $display("    read sent after tick %0d: granted after %0d cycles", tick + 2, latency);
      expect_true(latency <= 8, $sformatf("read sent after tick %0d waited %0d cycles, so the tick came late", tick + 2, latency));
    end
    tick += 2;
  end

  // lift the limit
  cfg_write(1, func, bucket_word(16'hffff, 511, 0));
  cfg_wait();
endtask

// Time-reference reset alone

task automatic ref_reset_case();
  longint bytes_before [4];
  longint ticks_before;
  longint expected;

  $display("  ref_rst_n while four rate-limited functions stream");
  host_latency = 20;

  // four rate-limited functions at 256 bytes a tick, the rest unlimited
  for (int f = 32; f < 36; f++)
    cfg_write(1, f, bucket_word(4096, 64, 0));
  cfg_wait();
  for (int p = 0; p < 4; p++)
    feed(p, 32 + p, 1, 1, 1024, 1024, 0);
  for (int p = 4; p < 8; p++)
    feed(p, 64 + p, 16, 4, 512, 512, 0);
  wait_cycles(3000);

  // pulse ref_rst_n for five ticks
  @(posedge ref_clk);
  #1.0;
  ref_rst_n = 1'b0;
  $display("  ref_rst_n asserted at cycle %0d", cycle);
  repeat (40) @(posedge ref_clk);
  #1.0;
  ref_rst_n = 1'b1;
  $display("  ref_rst_n released at cycle %0d", cycle);
  cfg_read(1, 32);
  send(0, 33, 64);

  // refill resumes at the configured rate
  wait_cycles(500);
  for (int i = 0; i < 4; i++)
    bytes_before[i] = func_bytes[32 + i];
  ticks_before = model.ticks;
  wait_cycles(4000);
  for (int i = 0; i < 4; i++) begin
    expected = 256 * (model.ticks - ticks_before);
    $display("  func %0d: %0d bytes in %0d ticks", 32 + i, func_bytes[32 + i] - bytes_before[i], model.ticks - ticks_before);
    expect_true(func_bytes[32 + i] - bytes_before[i] >= expected - 2048,
                $sformatf("func %0d got %0d bytes after ref_rst_n, rate allows %0d", 32 + i, func_bytes[32 + i] - bytes_before[i], expected));
  end
  cfg_wait();

  // lift the limits so the backlog drains
  stop_feeds();
  for (int f = 32; f < 36; f++)
    cfg_write(1, f, bucket_word(16'hffff, 511, 0));
  cfg_wait();
endtask

// Configuration among traffic, and every refused write

task automatic test_config();
  longint ratio_grants [2];
  int held_credits;
  int held_tags;

  start_run();
  first_grant();
  host_latency = 30;
  rsp_random = 1;

  // background traffic on functions 64 to 127
  for (int p = 0; p < 6; p++)
    feed(p, 64 + p, 10, 6, 64, 2048, 0);

  // reset values
  $display("  reset values");
  cfg_read(0, 0);
  cfg_read(0, 255);
  cfg_read(1, 7);
  for (int p = 0; p < 8; p++)
    cfg_read(2, p);
  cfg_read(3, 0);
  cfg_read(3, 1);
  cfg_read(4, 0);
  cfg_read(4, 1);
  cfg_read(4, 2);
  cfg_wait();

  // writes and read-back among traffic
  $display("  writes among traffic");
  cfg_write(0, 200, quota_word(2, 100, 300));
  cfg_read(0, 200);
  cfg_write(1, 201, bucket_word(1234, 100, 1));
  cfg_read(1, 201);
  cfg_write(2, 6, 64'd5000);
  cfg_read(2, 6);
  cfg_write(3, 0, 64'h12345);
  cfg_read(3, 0);
  cfg_write(1, 64, bucket_word(16'hfff0, 300, 0));
  cfg_read(1, 64);
  cfg_wait();

  // raise and lower a reservation while others stream
  $display("  reservation raised and lowered during traffic");
  cfg_write(0, 5, quota_word(4, 64, 2048));
  cfg_wait();
  wait_cycles(300);
  cfg_write(0, 5, quota_word(0, 0, 2048));
  cfg_read(0, 5);
  cfg_wait();

  // malformed packets
  $display("  malformed packets");
  cfg_raw({4'd0, 4'd0, 8'h0, 16'd1, 16'h0, 16'd0}, 64'h0, 1, 1);
  cfg_raw({4'd3, 4'd0, 8'h0, 16'd2, 16'h0, 16'd0}, 64'h0, 2, 1);
  cfg_raw({4'd15, 4'd2, 8'h0, 16'd3, 16'h0, 16'd0}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd5, 8'h0, 16'd4, 16'h0, 16'd0}, 64'h0, 1, 1);
  cfg_raw({4'd2, 4'd15, 8'h0, 16'd5, 16'h0, 16'd0}, 64'h0, 2, 1);
  cfg_raw({4'd1, 4'd0, 8'h0, 16'd6, 16'h0, 16'd256}, 64'h0, 1, 1);
  cfg_raw({4'd2, 4'd1, 8'h0, 16'd7, 16'h0, 16'd256}, bucket_word(100, 100, 0), 2, 1);
  cfg_raw({4'd1, 4'd2, 8'h0, 16'd8, 16'h0, 16'd8}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd3, 8'h0, 16'd9, 16'h0, 16'd2}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd4, 8'h0, 16'd10, 16'h0, 16'd3}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd0, 8'h80, 16'd11, 16'h0, 16'd1}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd0, 8'h0, 16'd12, 16'h0001, 16'd1}, 64'h0, 1, 1);
  cfg_raw({4'd1, 4'd0, 8'h0, 16'd13, 16'h0, 16'd1}, 64'h0, 2, 1);
  cfg_raw({4'd2, 4'd2, 8'h0, 16'd14, 16'h0, 16'd1}, 64'h0, 1, 1);
  cfg_raw({4'd2, 4'd2, 8'h0, 16'd15, 16'h0, 16'd1}, 64'd4096, 3, 1);
  cfg_raw({4'd2, 4'd0, 8'h0, 16'd16, 16'h0, 16'd210}, quota_word(0, 0, 2048) | 64'h1_0000_0000, 2, 1);
  cfg_raw({4'd2, 4'd1, 8'h0, 16'd17, 16'h0, 16'd210}, 64'h400_0000 | bucket_word(100, 100, 0), 2, 1);
  cfg_raw({4'd2, 4'd2, 8'h0, 16'd18, 16'h0, 16'd2}, 64'h1_0000 | 64'd5000, 2, 1);
  cfg_raw({4'd2, 4'd3, 8'h0, 16'd19, 16'h0, 16'd0}, 64'h10_0000, 2, 1);
  cfg_wait();

  // read-only tables
  $display("  writes to read-only tables");
  cfg_write(3, 1, 64'h0, 4);
  cfg_write(4, 0, 64'h0, 4);
  cfg_write(4, 1, 64'h0, 4);
  cfg_write(4, 2, 64'h0, 4);
  cfg_wait();

  // refused values
  $display("  refused values");
  cfg_write(0, 210, quota_word(0, 10, 53), 2);
  cfg_write(0, 210, quota_word(0, 0, 63), 2);
  cfg_write(0, 210, quota_word(0, 32, 32), 0);
  cfg_write(0, 210, quota_word(0, 0, 2048), 0);
  cfg_write(1, 210, bucket_word(0, 100, 0), 2);
  cfg_write(1, 210, bucket_word(100, 63, 0), 2);
  cfg_write(1, 210, bucket_word(100, 0, 1), 2);
  cfg_write(1, 210, bucket_word(1, 64, 0), 0);
  cfg_write(1, 210, bucket_word(16'hffff, 511, 0), 0);
  cfg_write(2, 7, 64'd4095, 2);
  cfg_write(2, 7, 64'd0, 2);
  cfg_write(2, 7, 64'd4096, 0);
  cfg_read(0, 210);
  cfg_read(1, 210);
  cfg_read(2, 7);
  cfg_wait();

  // refusals that depend on what is held: quiet the block first
  stop_feeds();
  wait_idle(20000);
  $display("  shared capacity limits");
  cfg_write(0, 211, quota_word(0, 1628, 100), 2);
  cfg_write(0, 211, quota_word(0, 1627, 100), 0);
  cfg_read(3, 1);
  cfg_write(0, 212, quota_word(0, 1, 100), 2);
  cfg_write(0, 211, quota_word(0, 0, 2048), 0);
  cfg_write(0, 212, quota_word(255, 0, 64), 0);
  cfg_write(0, 213, quota_word(254, 0, 64), 0);
  cfg_write(0, 214, quota_word(1, 0, 64), 2);
  cfg_read(3, 1);
  cfg_write(0, 213, quota_word(0, 0, 2048), 0);
  cfg_write(0, 212, quota_word(0, 0, 2048), 0);
  cfg_read(3, 1);
  cfg_wait();

  // increases beyond what is free at that moment
  $display("  increases beyond the free shared pool");
  hold_all(1);
  for (int i = 0; i < 10; i++) begin
    send(0, 120, 4096);
    send(1, 121, 4096);
  end
  for (int i = 0; i < 150; i++) begin
    send(2, 122, 64);
    send(3, 123, 64);
  end
  wait_idle_held(3000);
  held_credits = model.shared_cred_capacity() - model.shared_cred_held;
  held_tags = model.shared_tag_capacity() - model.shared_tags_held;
  $display("  %0d shared credits and %0d shared tags free", held_credits, held_tags);
  cfg_read(3, 1);
  cfg_write(0, 215, quota_word(0, held_credits + 1, 64), 2);
  cfg_write(0, 215, quota_word(0, held_credits, 64), 0);
  cfg_read(3, 1);
  cfg_write(0, 215, quota_word(0, 0, 2048), 0);
  cfg_write(0, 216, quota_word(held_tags + 1, 0, 64), 2);
  cfg_write(0, 216, quota_word(held_tags, 0, 64), 0);
  cfg_read(3, 1);
  cfg_write(0, 216, quota_word(0, 0, 2048), 0);

  // any quota write is refused while the function holds credits
  $display("  quota writes refused while credits are outstanding");
  cfg_write(0, 120, quota_word(0, 0, 1024), 3);
  cfg_write(0, 121, quota_word(0, 64, 2048), 3);
  cfg_write(0, 122, quota_word(1, 0, 2048), 3);
  cfg_write(0, 123, quota_word(0, 0, 2048), 3);
  cfg_write(0, 123, quota_word(0, 0, 63), 2);
  cfg_write(1, 123, bucket_word(5000, 100, 0), 0);
  cfg_wait();
  hold_all(0);
  release_held();
  wait_idle(5000);
  cfg_write(0, 120, quota_word(0, 0, 1024), 0);
  cfg_write(0, 120, quota_word(0, 0, 2048), 0);
  cfg_write(1, 123, bucket_word(16'hffff, 511, 0), 0);
  cfg_wait();

  // weights share the grants
  $display("  weights 8192 and 4096 on ports 0 and 1");
  cfg_write(2, 0, 64'd8192);
  cfg_write(2, 1, 64'd4096);
  cfg_wait();
  host_latency = 12;
  feed(0, 128, 64, 1, 4096, 4096, 0);
  feed(1, 192, 64, 1, 4096, 4096, 0);
  wait_cycles(300);
  ratio_grants[0] = port_grants[0];
  ratio_grants[1] = port_grants[1];
  wait_cycles(3000);
  ratio_grants[0] = port_grants[0] - ratio_grants[0];
  ratio_grants[1] = port_grants[1] - ratio_grants[1];
  $display("  port 0 got %0d grants, port 1 got %0d", ratio_grants[0], ratio_grants[1]);
  expect_true(ratio_grants[0] * 10 >= ratio_grants[1] * 19 && ratio_grants[0] * 10 <= ratio_grants[1] * 21,
              $sformatf("grants %0d and %0d do not follow weights 8192 and 4096", ratio_grants[0], ratio_grants[1]));
  stop_feeds();
  cfg_write(2, 0, 64'd4096);
  cfg_write(2, 6, 64'd4096);
  cfg_wait();
  rsp_random = 0;
  wait_idle(20000);

  // bucket writes wake deferred heads in every slot but the last of a port
  $display("  bucket writes wake deferred heads, every function");
  for (int round = 0; round < 4; round++)
    wake_sweep_round(round);

  slot_wake(5, 15, 230, 232, 234, 6);
  slot_wake(0, 13, 224, 226, 228, 1);
  record_wake_sweep();
endtask

// A bucket write must also wake a head whose record is still on its way to
// the slot, 13 stages after the head's outcome. In each trial a 4 KB read
// empties a bucket of one byte a tick and a 64-byte read behind it fails as
// a head, and a full bucket is written. The write moves by one cycle a
// trial, over 25 cycles from 12 before the reads to 12 after them, so that
// it meets the record at each stage. The head must pass within 300 cycles
// of the write's response, long before its own wake tick 64 ticks on.
task automatic record_wake_sweep();
  localparam int FIRST = 130;
  localparam int TRIALS = 25;
  int func;

  $display("  bucket writes along the way of a head's record");
  for (int i = 0; i < TRIALS; i++)
    cfg_write(1, FIRST + i, bucket_word(16, 64, 0));
  cfg_wait();
  for (int i = 0; i < TRIALS; i++) begin
    func = FIRST + i;
    @(negedge clk);
    for (int k = 0; k < TRIALS; k++) begin
      if (k == 12) begin
        send(3, func, 4096);
        send(3, func, 64);
      end
      if (k == i)
        cfg_write(1, func, bucket_word(16'hffff, 511, 0));
      @(negedge clk);
    end
    cfg_wait();
    wait_granted(func, 300);
    if (queued(func) > 0)
      $display("    write %0d cycles from the reads did not wake the head", i - 12);
  end
endtask

// A filler function takes the slots of a port below a probe's head, and a
// third function waits on another port. The other ports stream 64-byte
// reads while the third function's bucket is rewritten with its old values.
// Each write costs its five slots and the failed replay of the head that it
// wakes, so a wake of the probe's head would cost one more slot. Last, the
// probe's own bucket is raised alone. No function of its row has a head
// waiting, so only the write itself can wake it before its tick.
task automatic slot_wake(int port, int slot, int filler, int probe, int other, int other_port);
  localparam int WRITES = 4;
  longint start;
  longint grants_before;
  longint window;
  longint lost;

  $display("  bucket writes beside a head in slot %0d of port %0d", slot, port);

  // empty three buckets at one byte a tick
  host_latency = 12;
  cfg_write(1, filler, bucket_word(16, 64, 0));
  cfg_write(1, probe, bucket_word(16, 64, 0));
  cfg_write(1, other, bucket_word(16, 64, 0));
  cfg_wait();
  send(port, filler, 4096);
  send(port, probe, 4096);
  send(other_port, other, 4096);
  wait_idle(3000);

  // fill the slots below the probe's head, and one slot of the other port
  for (int i = 0; i < slot; i++)
    send(port, filler, 4096);
  send(port, probe, 4096);
  send(other_port, other, 4096);
  wait_cycles(60);
  expect_true(queued(filler) == slot && queued(probe) == 1 && queued(other) == 1,
              $sformatf("funcs %0d, %0d and %0d have %0d, %0d and %0d reads waiting, expected %0d, 1 and 1",
                        filler, probe, other, queued(filler), queued(probe), queued(other), slot));

  // stream on every other port
  for (int p = 0; p < 8; p++)
    if (p != port)
      feed(p, 160 + p, 4, 8, 64, 64, 0);
  wait_cycles(30);

  // rewrite the other function's bucket with the values it holds
  start = cycle;
  grants_before = grant_count;
  for (int i = 0; i < WRITES; i++) begin
    cfg_write(1, other, bucket_word(16, 64, 0));
    cfg_wait();
    wait_cycles(40);
  end
  window = cycle - start;
  lost = window - (grant_count - grants_before);
  $display("    %0d bucket writes: %0d cycles, %0d admission slots without a grant", WRITES, window, lost);
  expect_true(lost <= 6 * WRITES + window / 819 + 1,
              $sformatf("%0d admission slots lost to %0d bucket writes in %0d cycles", lost, WRITES, window));
  expect_true(queued(probe) == 1 && queued(other) == 1, "a head passed with an empty bucket");
  stop_feeds();

  // raise the probe's bucket alone
  cfg_write(1, probe, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_granted(probe, 300);
  if (queued(probe) == 0)
    $display("    head in slot %0d granted after its own bucket write", slot);

  // lift the other limits so the lists drain
  cfg_write(1, filler, bucket_word(16'hffff, 511, 0));
  cfg_write(1, other, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(5000);
endtask

// Each port defers a 4 KB head and a 64-byte read behind it for eight
// functions, so the port's 16 slots fill in order. Odd rounds start with a
// lone head, so their heads sit on the odd slots. Raising each bucket must
// then wake its head at once, and the read behind it, which the tokens left
// over would pass alone, must not be granted first.
task automatic wake_sweep_round(int round);
  int base;
  int steps [$];

  base = 64 * round;
  if (round % 2 == 0) begin
    for (int k = 0; k < 8; k++) begin
      steps.push_back(k);
      steps.push_back(8 + k);
    end
  end else begin
    steps.push_back(0);
    for (int k = 1; k < 8; k++) begin
      steps.push_back(k);
      steps.push_back(8 + k);
    end
    steps.push_back(8);
  end

  // 4096 bytes of burst at one byte a tick, with 64 bytes left over
  for (int i = 0; i < 64; i++)
    cfg_write(1, base + i, bucket_word(16, 64, 0));
  cfg_wait();
  for (int k = 0; k < 8; k++)
    for (int p = 0; p < 8; p++)
      send(p, base + 8 * p + k, 4032);
  wait_idle(3000);

  // one step at a time, so each read meets the list left by the one before
  foreach (steps[i]) begin
    for (int p = 0; p < 8; p++)
      send(p, base + 8 * p + steps[i] % 8, steps[i] < 8 ? 4096 : 64);
    wait_cycles(12);
  end
  wait_cycles(20);
  for (int f = base; f < base + 64; f++)
    expect_true(queued(f) == 2, $sformatf("func %0d has %0d reads waiting, expected 2", f, queued(f)));

  // The previous round's lists are empty, but their tails still name slots
  // that this round's lists now link. Rewriting those buckets must not
  // disturb them.
  if (round > 0) begin
    for (int i = 0; i < 64; i++)
      cfg_write(1, base - 64 + i, bucket_word(16'hffff, 511, 0));
    cfg_wait();
  end

  // Each write wakes its head, granted at the next tick at the new rate.
  // Odd rounds write one function at a time, so no later write can stand in
  // for a wake that its own write missed.
  if (round % 2 == 0) begin
    for (int i = 0; i < 64; i++)
      cfg_write(1, base + i, bucket_word(16'hffff, 511, 0));
    cfg_wait();
    for (int f = base; f < base + 64; f++)
      wait_granted(f, 400);
  end else begin
    for (int f = base; f < base + 64; f++) begin
      cfg_write(1, f, bucket_word(16'hffff, 511, 0));
      cfg_wait();
      wait_granted(f, 300);
    end
  end
  wait_idle(3000);
endtask

// Error completions and bad requests

task automatic test_errors();
  held_t h;
  int tag;
  int free_tag;
  int sent;

  start_run();
  first_grant();
  host_latency = 10;

  // background traffic on ports 4 to 7
  for (int p = 4; p < 8; p++)
    feed(p, 128 + p, 16, 4, 64, 1024, 0);

  // tags at or beyond TAGS
  $display("  completions with tags beyond TAGS");
  schedule_cpl(512, 64, 0, cycle);
  schedule_cpl(513, 0, 1, cycle);
  schedule_cpl(777, 4096, 0, cycle);
  schedule_cpl(1023, 256, 4, cycle);
  wait_cycles(20);

  // bad lengths are dropped between good requests
  $display("  requests with bad lengths");
  send(3, 30, 100);
  send(3, 30, 0);
  send(3, 30, 200);
  send(3, 30, 4097);
  send(3, 31, 8191);
  send(3, 30, 300);
  wait_granted(30, 200);

  // error status on the first completion
  $display("  error status on the first completion");
  host_hold[20] = 1;
  for (int i = 0; i < 7; i++)
    send(0, 20, 4096);
  wait_granted(20, 500);
  sent = 0;
  while (held_q.size() > 0) begin
    h = held_q.pop_front();
    sent++;
    schedule_cpl(h.tag, sent == 1 ? 256 : 0, sent, cycle + sent);
  end
  wait_cycles(30);

  // error status on a middle completion
  $display("  error status on a middle completion");
  host_hold[21] = 1;
  for (int i = 0; i < 3; i++)
    send(1, 21, 4096);
  wait_granted(21, 500);
  while (held_q.size() > 0) begin
    h = held_q.pop_front();
    for (int k = 0; k < 5; k++)
      schedule_cpl(h.tag, 256, 0, cycle + k);
    schedule_cpl(h.tag, 256, 2, cycle + 5);
  end
  wait_cycles(40);
  cfg_read(3, 1);
  cfg_read(4, 1);
  cfg_read(4, 2);
  cfg_wait();

  // quiet block: stale and free tags
  stop_feeds();
  wait_idle(5000);
  $display("  completions on free tags");
  host_hold[22] = 1;
  send(2, 22, 512);
  wait_granted(22, 200);
  h = held_q.pop_front();
  tag = h.tag;
  schedule_cpl(tag, 512, 3, cycle);
  schedule_cpl(tag, 64, 0, cycle + 1);
  schedule_cpl(tag, 0, 1, cycle + 2);
  free_tag = (tag + 37) % TAGS;
  if (model.busy[free_tag])
    model.fail("bench chose a busy tag as free");
  schedule_cpl(free_tag, 128, 0, cycle + 3);
  wait_cycles(30);
  cfg_read(3, 1);
  cfg_read(4, 1);
  cfg_read(4, 2);
  cfg_wait();

  // a completion in the cycle after its grant
  $display("  completion right after the grant");
  host_hold[22] = 0;
  host_latency = 0;
  for (int i = 0; i < 8; i++)
    send(i, 22, 64 * (i + 1));
  wait_granted(22, 300);
  host_latency = 10;
endtask

// Deferral and replay

task automatic test_defer();
  real rate;
  real cpl_rate;
  longint pf_before;
  longint pf_grants;
  longint backlog;
  int worst_backlog;
  longint pf1_before;

  start_run();
  first_grant();
  host_latency = 12;

  // one VF over its rate on port 3, seven ports streaming
  $display("  VF 9 over its rate on port 3, seven ports streaming");
  cfg_write(1, 9, bucket_word(1024, 64, 0));
  cfg_wait();
  for (int p = 0; p < 8; p++)
    if (p == 3)
      feed(3, 9, 1, 1, 4096, 4096, 0);
    else
      feed(p, 128 + p, 16, 8, 4096, 4096, 0);
  wait_cycles(800);
  measure(3000, rate, cpl_rate);
  $display("  %0.4f grants per cycle with port 3 held by VF 9", rate);
  expect_true(rate >= 0.99, $sformatf("seven ports got %0.4f grants per cycle beside an over-rate VF", rate));
  stop_feeds();
  cfg_write(1, 9, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(20000);

  // many rate-limited VFs deferred while the PFs stream
  $display("  52 rate-limited VFs deferred while four PFs stream");
  for (int f = 100; f < 152; f++)
    cfg_write(1, f, bucket_word(1024, 64, 0));
  cfg_wait();
  for (int p = 0; p < 4; p++)
    feed(p, p, 1, 1, 64, 64, 0);
  for (int p = 4; p < 8; p++)
    feed(p, 100 + (p - 4) * 13, 13, 1, 4096, 4096, 0);
  wait_cycles(800);
  pf_before = port_grants[0] + port_grants[1] + port_grants[2] + port_grants[3];
  measure(3000, rate, cpl_rate);
  pf_grants = port_grants[0] + port_grants[1] + port_grants[2] + port_grants[3] - pf_before;
  $display("  %0.4f grants per cycle, %0d to the PFs", rate, pf_grants);
  expect_true(rate >= 0.99, $sformatf("only %0.4f grants per cycle with deferred VFs", rate));
  expect_true(pf_grants >= 2850, $sformatf("PFs got %0d grants in 3000 cycles beside deferred VFs", pf_grants));
  stop_feeds();
  for (int f = 100; f < 152; f++)
    cfg_write(1, f, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(20000);

  // one PF at a read every 4 cycles through a tag shortage
  $display("  PF 1 through a tag shortage");
  for (int f = 40; f < 48; f++)
    host_hold[f] = 1;
  for (int i = 0; i < TAGS; i++)
    send(1 + i % 7, 41 + i % 7, 64);
  wait_idle_held(3000);
  expect_true(model.outstanding == TAGS, $sformatf("%0d tags held, expected all", model.outstanding));
  feed(0, 1, 1, 1, 256, 256, 4);
  wait_cycles(100);
  backlog = queued(1);
  $display("  %0d PF 1 requests waiting during the shortage", backlog);
  expect_true(backlog >= 20, "the tag shortage did not hold PF 1 back");
  for (int f = 40; f < 48; f++)
    host_hold[f] = 0;
  release_held();
  wait_cycles(300);
  worst_backlog = 0;
  pf1_before = func_bytes[1];
  repeat (1500) begin
    @(posedge clk);
    if (queued(1) > worst_backlog)
      worst_backlog = queued(1);
  end
  $display("  PF 1 backlog at most %0d, %0d bytes in 1500 cycles", worst_backlog, func_bytes[1] - pf1_before);
  expect_true(worst_backlog <= 16, $sformatf("PF 1 backlog of %0d did not drain after the shortage", worst_backlog));
  expect_true(func_bytes[1] - pf1_before >= 256 * 360, "PF 1 did not return to its arrival rate");
  stop_feeds();
  wait_idle(20000);

  // own-credit waits in every slot while the ports stream
  $display("  own-credit waits in every slot, all ports streaming");
  for (int f = 200; f < 216; f++)
    cfg_write(0, f, quota_word(0, 0, 64));
  cfg_wait();
  host_latency = 12;
  own_wait_sweep();
  for (int f = 200; f < 216; f++)
    cfg_write(0, f, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Take the held read of a function off the host's list
function automatic held_t take_held(int func);
  held_t h;
  h.tag = -1;
  foreach (held_q[i])
    if (held_q[i].func == func) begin
      h = held_q[i];
      held_q.delete(i);
      break;
    end
  if (h.tag < 0)
    model.fail($sformatf("no held read of func %0d", func));
  return h;
endfunction

// On every port, reads of a blocked function (200 + port) fill the slots
// below and a probe function (208 + port) waits for 16 of its own credits in
// the next slot. The ports then stream 64-byte reads of other functions, so
// a request waits for every admission slot, and each slot must give a grant
// but for the scrubber's. The probe must pass at the eighth release of its
// held read, and not before.
task automatic own_wait_sweep();
  held_t full [8];
  held_t probe_read;
  longint start;
  longint grants_before;
  longint window;
  longint lost;
  int waited;

  for (int p = 0; p < 8; p++) begin
    host_hold[200 + p] = 1;
    host_hold[208 + p] = 1;
    send(p, 200 + p, 4096);
  end
  for (int p = 0; p < 8; p++)
    wait_granted(200 + p, 300);

  for (int slot = 0; slot < 16; slot++) begin
    // a blocker read takes the slot below, then the probe holds 64 credits
    if (slot > 0) begin
      for (int p = 0; p < 8; p++)
        send(p, 200 + p, 64);
      wait_cycles(20);
    end
    for (int p = 0; p < 8; p++)
      send(p, 208 + p, 4096);
    for (int p = 0; p < 8; p++)
      wait_granted(208 + p, 300);
    for (int p = 0; p < 8; p++)
      full[p] = take_held(208 + p);

    // each probe asks for 16 credits more than its cap allows
    for (int p = 0; p < 8; p++)
      send(p, 208 + p, 1024);
    wait_cycles(20);

    // Stream while the probes wait. Above eleven slots a port has too few
    // left to keep a request waiting, so only the wakes are checked there.
    for (int p = 0; p < 8; p++)
      feed(p, 160 + p, 4, 8, 64, 64, 0);
    wait_cycles(30);
    start = cycle;
    grants_before = grant_count;
    wait_cycles(100);
    for (int p = 0; p < 8; p++)
      expect_true(queued(208 + p) == 1, $sformatf("slot %0d: func %0d passed above its cap", 16 * p + slot, 208 + p));

    // return each held read 128 bytes at a time
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 8; k++)
        schedule_cpl(full[p].tag, 128, 0, cycle + 24 * k);
    waited = 0;
    while (waited < 2000 && (queued(208) + queued(209) + queued(210) + queued(211) +
                             queued(212) + queued(213) + queued(214) + queued(215)) > 0) begin
      @(posedge clk);
      waited++;
    end
    window = cycle - start;
    lost = window - (grant_count - grants_before);
    stop_feeds();
    if (waited >= 2000)
      model.fail($sformatf("slot %0d: probes still waiting %0d cycles after their releases", slot, waited));
    if (slot < 12) begin
      $display("    slot %0d of each port: %0d cycles, %0d admission slots without a grant", slot, window, lost);
      expect_true(lost <= window / 819 + 2,
                  $sformatf("slot %0d: %0d admission slots lost in %0d cycles", slot, lost, window));
    end

    // finish both reads of each probe
    for (int p = 0; p < 8; p++) begin
      probe_read = take_held(208 + p);
      schedule_cpl(full[p].tag, 4096 - 8 * 128, 0, cycle);
      schedule_cpl(probe_read.tag, 1024, 0, cycle + 1);
    end
    waited = 0;
    while (waited < 3000 && (cpl_sched.size() > 0 || cpl_valid || model.release_q.size() > 0 || port_q[0].size() > 0)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 3000)
      model.fail($sformatf("slot %0d: probe reads did not complete", slot));
  end

  // release the blocking reads, so their lists drain
  for (int p = 0; p < 8; p++) begin
    host_hold[200 + p] = 0;
    host_hold[208 + p] = 0;
  end
  release_held();
  wait_idle(5000);
endtask

// Borrowing and rate accuracy

task automatic test_borrow();
  longint start_ticks;
  longint ticks;
  longint bytes_borrower;
  longint bytes_limited;
  longint upper;
  longint lower;
  real expected;

  start_run();
  first_grant();
  host_latency = 10;

  // empty the buckets of VF 52 and VF 53 at one byte a tick
  $display("  borrowing head in slot 3 of port 1 woken by the pool");
  cfg_write(1, 52, bucket_word(16, 64, 0));
  cfg_write(1, 53, bucket_word(16, 64, 1));
  cfg_wait();
  send(1, 52, 4096);
  send(1, 53, 4096);
  wait_idle(3000);

  // VF 52 fills slots 0 to 2 of port 1, so the borrower waits in slot 3
  for (int i = 0; i < 3; i++)
    send(1, 52, 4096);
  wait_cycles(20);
  send(1, 53, 512);
  wait_cycles(50);
  expect_true(queued(53) == 1, "VF 53 passed with an empty bucket and an empty pool");

  // The pool fills at the first scrubber visit of a full idle bucket. The
  // head must then pass on the pool, hundreds of ticks before its own wake tick.
  cfg_write(3, 0, 64'd16384);
  cfg_wait();
  start_ticks = model.ticks;
  while (queued(53) > 0 && model.ticks < start_ticks + 48)
    @(posedge clk);
  $display("  VF 53 waited %0d ticks after the pool cap was raised", model.ticks - start_ticks);
  expect_true(queued(53) == 0, "VF 53 in slot 19 was not woken when the pool covered its shortfall");

  // lift both limits so VF 52 drains
  cfg_write(1, 52, bucket_word(16'hffff, 511, 0));
  cfg_write(1, 53, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(3000);

  // pool cap 1 KB; VF 50 borrows, VF 51 runs at 1 Gb/s alone
  cfg_write(3, 0, 64'd16384);
  cfg_write(1, 50, bucket_word(256, 64, 1));
  cfg_write(1, 51, bucket_word(102, 64, 0));
  cfg_wait();
  feed(0, 50, 1, 1, 1024, 1024, 0);
  feed(1, 51, 1, 1, 64, 64, 0);
  wait_cycles(1000);

  start_ticks = model.ticks;
  bytes_borrower = func_bytes[50];
  bytes_limited = func_bytes[51];
  while (model.ticks < start_ticks + 1000)
    @(posedge clk);
  ticks = model.ticks - start_ticks;
  bytes_borrower = func_bytes[50] - bytes_borrower;
  bytes_limited = func_bytes[51] - bytes_limited;

  // one pool lump per scrubber visit of an idle bucket
  upper = 16 * (ticks + SLACK_TICKS) + 1024 * (ticks / 16 + 2) + 1024;
  lower = 16 * ticks + 1024 * (ticks / 16) * 6 / 10;
  $display("  VF 50 borrowed: %0d bytes in %0d ticks, bounds %0d to %0d", bytes_borrower, ticks, lower, upper);
  expect_true(bytes_borrower <= upper, "borrower drew more than the pool can refill");
  expect_true(bytes_borrower >= lower, "borrower was not woken by the borrow pool");

  // 102/16 bytes a tick is 0.996 Gb/s
  expected = 102.0 / 16.0 * real'(ticks);
  $display("  VF 51 at 1 Gb/s: %0d bytes in %0d ticks, rate gives %0.1f", bytes_limited, ticks, expected);
  expect_true(real'(bytes_limited) <= expected + 64.0 + 102.0 / 16.0 * SLACK_TICKS &&
              real'(bytes_limited) >= expected - 64.0 - 102.0 / 16.0 * SLACK_TICKS,
              "1 Gb/s stream is off its rate by more than one request");
  stop_feeds();
  cfg_write(1, 50, bucket_word(16'hffff, 511, 0));
  cfg_write(1, 51, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(3000);
  pool_hold();
endtask

// VF 56 waits 800 bytes short with the pool cap at 0. Raising the cap to
// 1,000 bytes and sending a read of VF 60, whose bucket is full, fills the
// pool at that read's refill and wakes VF 56. The first trial times VF 56's
// grant from VF 60's read. In the others a read of VF 58, 600 bytes short,
// is decided 1 to 4 cycles ahead of VF 56's replay, so it must fail on the
// pool held for VF 56 and wait for the next fill.
task automatic pool_hold();
  longint latency;

  $display("  borrow pool held for the head that it wakes");
  cfg_write(3, 0, 64'd0);
  cfg_write(1, 56, bucket_word(16, 64, 1));
  cfg_write(1, 58, bucket_word(16, 64, 1));
  cfg_wait();
  send(1, 56, 4096);
  send(3, 58, 4096);
  wait_idle(3000);

  latency = 0;
  pool_trial(0, latency);
  for (int ahead = 1; ahead <= 4; ahead++)
    pool_trial(ahead, latency);

  cfg_write(1, 56, bucket_word(16'hffff, 511, 0));
  cfg_write(1, 58, bucket_word(16'hffff, 511, 0));
  cfg_wait();
endtask

// A scrubber visit can fill the pool between the cap write and VF 60's
// refill. VF 56 is then granted early, and the trial is run again.
task automatic pool_trial(int ahead, inout longint latency);
  longint filled;
  longint taken;
  bit granted;
  bit early;
  bit other_first;

  for (int attempt = 0; attempt < 3; attempt++) begin
    send(1, 56, 800);
    wait_cycles(30);
    expect_true(queued(56) == 1, "VF 56 passed 800 bytes short with an empty pool");
    cfg_write(3, 0, 64'd16000);
    cfg_wait();

    // fill the pool, and place VF 58's read against the timed replay
    @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    send(2, 60, 64);
    if (ahead > 0) begin
      repeat (latency - 8 - ahead) @(negedge clk);
      #(period_ns * clk_scale / 4.0);
      send(3, 58, 600);
    end
    wait_granted(56, 300);
    granted = queued(56) == 0;
    filled = func_accepted[60];
    taken = func_granted[56] - filled;
    other_first = ahead > 0 && func_granted[58] > func_accepted[58] &&
                  (!granted || func_granted[58] < func_granted[56]);
    early = granted && (ahead == 0 ? taken <= 8 : taken < latency - 1);

    // fill the pool again for VF 58, then empty it
    wait_cycles(60);
    send(2, 60, 64);
    if (ahead > 0)
      wait_granted(58, 300);
    wait_granted(56, 300);
    cfg_write(3, 0, 64'd0);
    cfg_wait();
    if (early && !other_first) begin
      $display("    VF 56 granted %0d cycles after VF 60's read, the scrubber filled the pool first", taken);
      continue;
    end

    if (ahead == 0) begin
      latency = taken;
      $display("    VF 56 granted %0d cycles after the read that fills the pool", taken);
    end else begin
      if (granted)
        $display("    VF 58 accepted %0d cycles after VF 60's read: VF 58 granted %s, VF 56 %0d cycles after the fill",
                 func_accepted[58] - filled, other_first ? "first" : "at the next fill", taken);
      else
        $display("    VF 58 accepted %0d cycles after VF 60's read: VF 58 granted %s, VF 56 still waiting",
                 func_accepted[58] - filled, other_first ? "first" : "at the next fill");
      expect_true(!other_first, $sformatf("VF 58 drew the pool held for VF 56, decided %0d cycles ahead of its replay", ahead));
      expect_true(granted && taken <= latency + 1,
                  $sformatf("VF 56 not granted within %0d cycles of the pool filling", latency + 1));
    end
    return;
  end
  model.fail("the scrubber filled the pool ahead of VF 60's read in three trials");
endtask

// Slow core clock and an idle gap longer than a stamp wrap

task automatic test_slowclk();
  longint gap_end;

  start_run();
  first_grant();
  host_latency = 4;

  // slow clk to 62.5 MHz at the default period
  @(posedge clk);
  clk_scale = 16.0;
  $display("  clk at %0.2f MHz", 1000.0 / (period_ns * clk_scale));

  // empty the bucket of VF 60 at one byte a tick
  cfg_write(1, 60, bucket_word(16, 64, 0));
  cfg_wait();
  for (int i = 0; i < 4; i++)
    send(0, 60, 1024);
  wait_granted(60, 200);
  wait_idle(1000);

  // idle for 8192 + 300 ticks
  gap_end = model.ticks + 8192 + 300;
  $display("  idle until tick %0d", gap_end);
  while (model.ticks < gap_end)
    @(posedge clk);

  // the bucket must be full again
  for (int i = 0; i < 4; i++)
    send(i, 60, 1024);
  wait_granted(60, 200);
  send(0, 60, 1024);
  wait_cycles(200);
  expect_true(queued(60) == 1, "bucket gave more than its burst after the gap");
  cfg_write(1, 60, bucket_word(16'hffff, 511, 0));
  cfg_wait();
endtask

// Tag exhaustion with multi-completion reads

task automatic test_tags();
  int bank_first [4][$];
  int bank_second [4][$];
  held_t h;
  int bank;
  int step;
  int tag;
  longint grants_before;
  longint frees;
  int freed;

  start_run();
  first_grant();
  host_split = 64;

  // fill every tag with two-completion reads
  $display("  filling all tags");
  hold_all(1);
  for (int i = 0; i < TAGS; i++)
    send(i % 8, 70 + i % 8, 128);
  wait_idle_held(3000);
  $display("  %0d tags outstanding at cycle %0d", model.outstanding, cycle);
  expect_true(model.outstanding == TAGS, "tags never ran out");

  // two free tags in bank 0 only, taken by decisions on consecutive edges
  $display("  two reads for the last two tags, both in bank 0");
  freed = 0;
  for (int i = 0; i < held_q.size() && freed < 2; i++)
    if (held_q[i].tag % 4 == 0) begin
      schedule_cpl(held_q[i].tag, 128, 0, cycle);
      held_q.delete(i);
      i--;
      freed++;
    end
  wait_cycles(30);
  host_hold[0] = 0;
  watch_func = 0;
  watch_cycles.delete();
  send(0, 0, 2048);
  send(1, 0, 2048);
  wait_granted(0, 200);
  expect_true(watch_cycles.size() == 2 && watch_cycles[1] - watch_cycles[0] >= 2,
              $sformatf("reads for bank 0 granted at cycles %p, the second needs a retry", watch_cycles));
  watch_func = -1;
  wait_cycles(100);
  bank_blocked();

  // keep the block at exhaustion from here on
  for (int p = 0; p < 8; p++)
    feed(p, 70 + p, 1, 1, 128, 128, 0);

  // free one tag at a time and write its bank in the next cycles
  $display("  freeing tags against writes to their bank");
  bank = 0;
  step = 0;
  frees = 0;
  grants_before = grant_count;
  repeat (3000) begin
    @(negedge clk);
    while (held_q.size() > 0) begin
      h = held_q.pop_front();
      bank_first[h.tag % 4].push_back(h.tag);
    end
    if (cpl_sched.size() == 0) begin
      if (step == 0 && bank_second[bank].size() > 0) begin
        tag = bank_second[bank].pop_front();
        schedule_cpl(tag, 64, 0, cycle);
        frees++;
      end else if (bank_first[bank].size() > 0) begin
        tag = bank_first[bank].pop_front();
        schedule_cpl(tag, 64, 0, cycle);
        bank_second[bank].push_back(tag);
      end
      step++;
      if (step == 3) begin
        step = 0;
        bank = (bank + 1) % 4;
      end
    end
  end
  $display("  %0d tags freed, %0d granted again", frees, grant_count - grants_before);
  expect_true(grant_count - grants_before + 8 >= frees, "freed tags were not granted again");

  // finish the reads left half done
  stop_feeds();
  for (int b = 0; b < 4; b++)
    for (int i = 0; i < bank_second[b].size(); i++)
      schedule_cpl(bank_second[b][i], 64, 0, cycle + 1);
  for (int b = 0; b < 4; b++)
    for (int i = 0; i < bank_first[b].size(); i++) begin
      h.tag = bank_first[b][i];
      h.func = model.t_func[h.tag];
      h.len = 128;
      held_q.push_back(h);
    end
  hold_all(0);
endtask

// With one free tag, in bank 0, 1-byte completions of a read in bank 0
// write the bank back at every edge, so a 64-byte read of a new function
// misses on its bank at each replay. A head that misses keeps its record and
// is replayed within one scanner round of the decision, 7 cycles and the
// round's two apart, so once the writes stop it is granted within
// 4 + 10 + 2 = 16 cycles of the last write-back's acceptance. Eight trials
// end the writes at different points of the replays.
task automatic bank_blocked();
  localparam int TRIALS = 8;
  localparam int GAP = 16;
  held_t writer;
  held_t h;
  longint base;
  longint last_write;
  longint worst;
  int func;

  $display("  reads missing on their tag bank while the bank is written back");
  send(2, 2, 64);
  wait_granted(2, 200);
  worst = 0;
  for (int trial = 0; trial < TRIALS; trial++) begin
    func = 3 + trial;
    writer.tag = -1;
    foreach (held_q[i])
      if (writer.tag < 0 && held_q[i].tag % 4 == 0 && model.t_bytes[held_q[i].tag] == 128)
        writer = held_q[i];
    @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    base = cycle;
    for (int k = 0; k < 20 + 3 * trial; k++)
      schedule_cpl(writer.tag, 1, 0, base + k);
    repeat (2) @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    send(0, func, 64);
    wait_granted(func, 400);
    last_write = last_cpl_cycle;
    expect_true(queued(func) == 0 && func_granted[func] > last_write + 4,
                $sformatf("func %0d granted at cycle %0d while its bank was written back until %0d",
                          func, func_granted[func], last_write + 4));
    if (queued(func) == 0 && func_granted[func] - last_write > worst)
      worst = func_granted[func] - last_write;

    // free the tag again
    h = take_held(func);
    schedule_cpl(h.tag, 64, 0, cycle);
    wait_cycles(20);
  end
  $display("    granted at most %0d cycles after the last write-back was accepted", worst);
  expect_true(worst <= GAP, $sformatf("a read was granted %0d cycles after the last write-back of its bank, the bound is %0d",
                                      worst, GAP));
endtask

// Shared pool rules

task automatic test_shared();
  held_t h;
  held_t reads [$];
  int waited;

  start_run();
  first_grant();
  host_latency = 10;

  // split draw: 32 reserved and 32 shared credits
  $display("  split draw across reservation and shared pool");
  cfg_write(0, 80, quota_word(0, 32, 48));
  cfg_wait();
  host_hold[80] = 1;
  send(0, 80, 4096);
  wait_granted(80, 200);
  wait_cycles(50);
  cfg_read(3, 1);
  cfg_wait();
  host_hold[80] = 0;
  release_held(80);
  wait_idle(2000);
  cfg_write(0, 80, quota_word(0, 0, 2048));
  cfg_wait();

  // A partial completion releases credits but no tag, so a function holding
  // its one reserved tag must draw a shared tag in that cycle.
  $display("  reserved tag held while a partial completion lands at the decision");
  cfg_write(0, 86, quota_word(1, 0, 2048));
  cfg_wait();
  host_hold[86] = 1;
  send(0, 86, 4096);
  wait_granted(86, 200);
  h = held_q.pop_front();
  @(negedge clk);
  #(period_ns * clk_scale / 4.0);
  for (int k = 0; k < 16; k++)
    schedule_cpl(h.tag, 256, 0, cycle + k);
  repeat (5) @(negedge clk);
  #(period_ns * clk_scale / 4.0);
  send(0, 86, 64);
  wait_granted(86, 200);
  wait_cycles(2 * AMBIGUOUS_CYCLES);
  expect_true(model.shared_tags_held == 1, $sformatf("model holds %0d shared tags, expected 1", model.shared_tags_held));
  cfg_read(3, 1);
  cfg_wait();
  host_hold[86] = 0;
  release_held(86);
  wait_idle(2000);
  cfg_write(0, 86, quota_word(0, 0, 2048));
  cfg_wait();

  // reservation counted against total in-use
  $display("  reservation against total in-use");
  cfg_write(0, 81, quota_word(0, 128, 512));
  cfg_wait();
  host_hold[81] = 1;
  for (int i = 0; i < 3; i++) begin
    send(0, 81, 4096);
    wait_granted(81, 200);
  end
  reads = held_q;
  held_q.delete();
  schedule_cpl(reads[0].tag, 4096, 0, cycle);
  schedule_cpl(reads[1].tag, 4096, 0, cycle + 1);
  wait_cycles(40);
  for (int i = 0; i < 2; i++) begin
    send(0, 81, 4096);
    wait_granted(81, 200);
  end
  wait_cycles(50);
  cfg_read(3, 1);
  cfg_wait();
  host_hold[81] = 0;
  held_q.push_back(reads[2]);
  release_held(81);
  wait_idle(2000);
  cfg_write(0, 81, quota_word(0, 0, 2048));
  cfg_wait();

  // reservation plus cap bounds the function
  $display("  reservation plus cap");
  cfg_write(0, 82, quota_word(0, 64, 64));
  cfg_wait();
  host_hold[82] = 1;
  for (int i = 0; i < 3; i++)
    send(0, 82, 4096);
  wait_cycles(300);
  expect_true(queued(82) == 1, $sformatf("func 82 has %0d reads waiting, expected 1", queued(82)));
  h = held_q.pop_front();
  schedule_cpl(h.tag, 4096, 0, cycle);
  wait_granted(82, 200);
  host_hold[82] = 0;
  release_held(82);
  wait_idle(2000);
  cfg_write(0, 82, quota_word(0, 0, 2048));
  cfg_wait();

  // a large read waiting on the shared pool is not starved by small ones
  $display("  large read behind small ones on an exhausted pool");
  host_hold[84] = 1;
  for (int i = 0; i < 31; i++)
    send(0, 84, 4096);
  wait_granted(84, 4000);
  for (int p = 1; p < 5; p++) begin
    host_hold[84 + p] = 1;
    feed(p, 84 + p, 1, 1, 64, 64, 0);
  end
  wait_cycles(200);
  send(5, 90, 4096);
  wait_cycles(100);
  expect_true(queued(90) == 1, "large read granted with the pool exhausted");
  reads.delete();
  foreach (held_q[i])
    if (held_q[i].func == 84)
      reads.push_back(held_q[i]);
  waited = 0;
  for (int i = 0; i < 3 && queued(90) > 0; i++) begin
    schedule_cpl(reads[i].tag, 4096, 0, cycle);
    wait_cycles(60);
  end
  $display("  large read waiting: %0d", queued(90));
  expect_true(queued(90) == 0, "large read starved by small reads after three releases");
  stop_feeds();

  // quiet the block for the holds below
  hold_all(0);
  release_held();
  wait_idle(5000);
  crossed_holds();
  reservation_at_replay();
  credit_head_on_tags();
  hold_probes();
  hold_take();
  hold_next_slot();
  drained_pool();
  replay_share();
  part_at_release();
  tags_opened_at_once();
  write_wakes_holder();
  holder_at_once();
  own_release_covers();
  holder_on_credits();
  holder_on_tag();
  credit_holder_beside_streams();
  holder_beside_tag_miss();
  holder_on_bank();
  credit_holder_on_bank();
  tag_holder_on_bank();
  woken_holder_keeps_part();
endtask

// Shared pool holds

function automatic int shared_free();
  return model.shared_cred_capacity() - model.shared_cred_held;
endfunction

// Return credits from the held reads of funcs first to last, 64 bytes a
// credit, leaving each read at least one. The model counts bytes only once a
// completion is in, so call it again only after these have been accepted.
function automatic void give_back(int first, int last, int credits, longint due);
  int take;
  foreach (held_q[i]) begin
    if (credits <= 0)
      break;
    if (held_q[i].func < first || held_q[i].func > last)
      continue;
    take = model.t_bytes[held_q[i].tag] / 64 - 1;
    if (take <= 0)
      continue;
    if (take > credits)
      take = credits;
    schedule_cpl(held_q[i].tag, 64 * take, 0, due);
    credits -= take;
    due++;
  end
  if (credits > 0)
    model.fail($sformatf("reads of funcs %0d to %0d hold %0d credits too few to give back", first, last, credits));
endfunction

// Head A (func 178) holds the shared credits and head C (func 176) the
// shared tag. Woken by credits, A fails on the tag held for C, and C, woken
// by a free tag, would fail on the credits held for A if A's hold outlived
// its failed replay. Funcs 170 and 172 reserve all but three tags, so func
// 170 draws shared credits on tags of its own.
task automatic crossed_holds();
  localparam int BOUND = 100;
  held_t h;
  longint freed;

  $display("  two heads holding the shared credits and the shared tag");
  cfg_write(0, 170, quota_word(255, 0, 2048));
  cfg_write(0, 172, quota_word(254, 0, 64));
  cfg_wait();
  for (int f = 170; f <= 178; f += 2)
    host_hold[f] = 1;

  // take the three shared tags with func 174, then let C wait for one
  for (int i = 0; i < 3; i++)
    send(0, 174, 4096);
  wait_granted(174, 200);
  send(1, 176, 64);
  wait_cycles(40);
  expect_true(queued(176) == 1, "func 176 drew a shared tag with none free");

  // Draw 1,280 shared credits on the tags of func 170, past its burst, and
  // leave 40 of the rest with a reservation of func 180, so A waits for 64.
  for (int i = 0; i < 20; i++)
    send(2, 170, 4096);
  wait_granted(170, 1000);
  wait_cycles(20);
  cfg_write(0, 180, quota_word(0, shared_free() - 40, 2048));
  cfg_wait();
  send(3, 178, 4096);
  wait_cycles(40);
  expect_true(queued(178) == 1, $sformatf("func 178 drew 64 shared credits with %0d free", shared_free()));

  // return 640 credits on reserved tags, which wakes A with no shared tag free
  for (int i = 0; i < 10; i++) begin
    h = take_held(170);
    schedule_cpl(h.tag, 4096, 0, cycle + i);
  end
  wait_cycles(80);
  expect_true(queued(178) == 1 && queued(176) == 1, "a head passed with no shared tag free");

  // free a shared tag for C, then one for A
  h = take_held(174);
  schedule_cpl(h.tag, 4096, 0, cycle);
  freed = cycle;
  while (queued(176) > 0 && cycle - freed < BOUND)
    @(posedge clk);
  expect_true(queued(176) == 0,
              $sformatf("func 176 not granted within %0d cycles of a free shared tag, while func 178 waits on it", BOUND));
  expect_true(queued(178) == 1, "func 178 passed on the shared tag taken by func 176");
  if (queued(176) == 0)
    $display("    func 176 granted %0d cycles after a shared tag was freed", func_granted[176] - freed);
  h = take_held(174);
  schedule_cpl(h.tag, 4096, 0, cycle);
  freed = cycle;
  while (queued(178) > 0 && cycle - freed < BOUND)
    @(posedge clk);
  expect_true(queued(178) == 0, $sformatf("func 178 not granted within %0d cycles of a free shared tag", BOUND));
  if (queued(178) == 0)
    $display("    func 178 granted %0d cycles after the second shared tag was freed", func_granted[178] - freed);

  // give everything back
  for (int f = 170; f <= 178; f += 2)
    host_hold[f] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, 170, quota_word(0, 0, 2048));
  cfg_write(0, 172, quota_word(0, 0, 2048));
  cfg_write(0, 180, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Funcs 184 to 191 fill the shared pool in turn until a 4 KB read waits,
// then return one credit at a time until that read passes, which gives the
// fewest free credits that wake a 64-credit head. In each trial func 182
// waits one credit below that level, one credit comes back, and the
// reservation of func 180 is raised by 8 around that release. A replay after
// the raise must fail, and the head must pass once 8 more credits are back.
task automatic reservation_at_replay();
  localparam int FIRST = -4;
  localparam int LAST = 7;
  localparam int BOUND = 100;
  int level;
  int steps;
  int filler;
  longint base;
  longint back;
  longint late;

  $display("  reservation raised between the wake and the replay of a head");
  for (int f = 182; f < 192; f++)
    host_hold[f] = 1;

  // fill from eight functions, so that no bucket runs short
  filler = 184;
  for (int i = 0; i < 40; i++) begin
    filler = 184 + i % 8;
    send(0, filler, 4096);
    wait_cycles(30);
    if (queued(filler) > 0)
      break;
  end
  expect_true(queued(filler) == 1, "the fillers never waited on the shared pool");

  // return a credit at a time, spaced so that each wake clears the next release
  watch_func = filler;
  watch_free.delete();
  steps = 0;
  while (queued(filler) > 0 && steps < 70) begin
    give_back(184, 191, 1, cycle);
    wait_cycles(24);
    steps++;
  end
  watch_func = -1;
  level = watch_free.size() > 0 ? watch_free[watch_free.size() - 1] : 64;
  $display("    a 64-credit head is woken at %0d free shared credits, %0d returned", level, steps);

  for (int offset = FIRST; offset <= LAST; offset++) begin
    give_back(184, 191, level - 1 - shared_free(), cycle);
    wait_cycles(20);
    send(1, 182, 4096);
    wait_cycles(30);
    expect_true(queued(182) == 1, $sformatf("func 182 passed with %0d free shared credits", shared_free()));

    // return one credit, and land the write's last beat offset cycles from it
    @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    base = cycle;
    give_back(184, 191, 1, base + 8);
    repeat (6 + offset) @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    cfg_write(0, 180, quota_word(0, model.rcred[180] + 8, 2048), -1);
    wait_cycles(60);
    late = cfg_done_cycle - last_cpl_cycle;

    if (queued(182) == 0) begin
      $display("    write %0d cycles after the release: head granted first", late);
    end else begin
      give_back(184, 191, 8, cycle);
      back = cycle;
      while (queued(182) > 0 && cycle - back < BOUND)
        @(posedge clk);
      expect_true(queued(182) == 0,
                  $sformatf("write %0d cycles after the release: func 182 not granted within %0d cycles of 8 more credits",
                            late, BOUND));
      $display("    write %0d cycles after the release: head waits, granted %0d cycles after 8 more credits",
               late, func_granted[182] - back);
    end
    cfg_wait();
  end

  for (int f = 182; f < 192; f++)
    host_hold[f] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, 180, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Head B (func 1) fails on shared credits and, once they are back, misses on
// shared tags while func 4 keeps reads queued for each tag that is freed.
// Funcs 0 and 2 reserve all but two tags, and func 2 all but 321 credits.
// Func 4 holds both shared tags and func 0 the shared credits, on tags of
// its own. B must take the hold of both pools although its record names
// credits, or func 4 could take every freed tag.
//
// From the release of func 0's reads every read is answered within 64
// cycles. Only B's slot and the 16 slots of port 4 can hold a waiting head,
// and every one of them waits on a shared pool, so no list is streamed and a
// round is 256 cycles. By starve_cycles B is granted within 3 x 256 + 17 x
// (128 + 64 + 6 + 24) = 4,542 cycles of that release.
task automatic credit_head_on_tags();
  localparam int LATENCY = 64;
  int bound;
  held_t h;
  longint start;
  longint func4_before;

  bound = starve_cycles(LATENCY, 17, 256);
  $display("  head recorded on shared credits that then misses on shared tags");
  cfg_write(0, 0, quota_word(255, 0, 2048));
  cfg_write(0, 2, quota_word(255, 1727, 2048));
  cfg_wait();
  host_latency = LATENCY;
  host_hold[0] = 1;
  host_hold[4] = 1;

  // func 4 takes both shared tags, func 0 the shared credits
  send(4, 4, 64);
  send(4, 4, 64);
  wait_granted(4, 200);
  draw_shared(0, 0, shared_free());
  wait_cycles(20);
  send(1, 1, 64);
  wait_cycles(40);
  expect_true(queued(1) == 1, $sformatf("func 1 drew a shared credit with %0d free", shared_free()));

  // Func 4 keeps its port full, and its two held reads end 20 cycles apart.
  host_hold[4] = 0;
  feed(4, 4, 1, 1, 64, 64, 0);
  h = take_held(4);
  schedule_cpl(h.tag, 64, 0, cycle + 20);
  h = take_held(4);
  schedule_cpl(h.tag, 64, 0, cycle + 40);

  // credits come back on reserved tags, the shared tags stay out
  host_hold[0] = 0;
  release_held(0);
  start = cycle;
  func4_before = func_bytes[4];
  while (queued(1) > 0 && cycle - start < bound)
    @(posedge clk);
  expect_true(queued(1) == 0, $sformatf("func 1 not granted within %0d cycles while func 4 took %0d shared tags",
                                        bound, (func_bytes[4] - func4_before) / 64));
  if (queued(1) == 0)
    $display("    func 1 granted %0d cycles after the credits came back, func 4 granted %0d reads meanwhile",
             func_granted[1] - start, (func_bytes[4] - func4_before) / 64);

  // give everything back
  stop_feeds();
  wait_idle(5000);
  host_latency = 10;
  cfg_write(0, 0, quota_word(0, 0, 2048));
  cfg_write(0, 2, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Draw credits from the shared pool with held reads of func, 64 at most a read
task automatic draw_shared(int port, int func, int credits, int limit = 500);
  int take;
  while (credits > 0) begin
    take = credits > 64 ? 64 : credits;
    send(port, func, 64 * take);
    credits -= take;
  end
  wait_granted(func, limit);
endtask

// Wait until one of the funcs is granted, and give its index
task automatic wait_first_granted(int funcs [8], int limit, output int index);
  int waited;
  waited = 0;
  index = -1;
  while (index < 0 && waited < limit) begin
    @(posedge clk);
    waited++;
    foreach (funcs[i])
      if (index < 0 && funcs[i] >= 0 && queued(funcs[i]) == 0)
        index = i;
  end
endtask

// Draws of other functions beside a held head, with the pools at known
// levels. Funcs 40 and 42 reserve all tags but two and, with the reserved
// credits of funcs 48, 50 and 52, all credits but 578, which leaves room
// for func 44's 64 above change 1's floor of 257. Func 40 draws shared
// credits on its own tags, and every read is held until the test ends it.
//
// First func 44 holds on credits with a part of 64. A lone head misses at
// least every 10 cycles, takes the hold within 128 cycles of its third miss
// and keeps its part at all times after two more, so 300 cycles leave it
// holding. Then one waiter on each port but port 1 must not pass, a draw
// within a reservation must pass beside the held tag, the own-credit list
// of func 52 must still be streamed, and func 44 must pass once its part is
// free. The waiters then hold a shared tag in turn, which must go round the
// ports in order, because the pointer steps from the last holder's slot.
// Each release reopens the tag pool for 255 cycles, and the next tag is
// freed 160 cycles after a grant, which covers the pointer's 128 cycles and
// the next holder's two misses of 8.
task automatic hold_probes();
  localparam int FILLER = 40;
  localparam int SILENT = 42;
  localparam int HEAD = 44;
  localparam int BESIDE = 48;
  localparam int SPLIT = 50;
  localparam int STREAM = 52;
  localparam int WAITERS = 54;
  localparam int HOLD_WAIT = 300;
  localparam int GRANT_BOUND = 30;
  localparam int STREAM_BOUND = 80;
  localparam int ROUND = 160;
  int waiter [8];
  int order [$];
  held_t head_read;
  held_t beside_read;
  held_t stream_read;
  held_t tag_reads [$];
  held_t h;
  longint start;
  int next;
  bit round_ok;
  string ports;

  $display("  draws beside a held head");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(245, 1310, 2048));
  cfg_write(0, BESIDE, quota_word(0, 64, 0));
  cfg_write(0, SPLIT, quota_word(1, 32, 2048));
  cfg_write(0, STREAM, quota_word(9, 64, 0));
  cfg_wait();
  for (int f = FILLER; f < WAITERS + 8; f++)
    host_hold[f] = 1;
  for (int p = 0; p < 8; p++)
    waiter[p] = p == 1 ? HEAD : WAITERS + p;

  // func 52 holds its reservation, func 40 leaves 62 shared credits
  send(6, STREAM, 4096);
  wait_granted(STREAM, 200);
  stream_read = take_held(STREAM);
  draw_shared(0, FILLER, shared_free() - 62);

  // The head needs 64, and its second read waits behind it. One credit
  // back leaves 63 free and keeps the pool live long enough for the head
  // to miss its way to the hold.
  send(1, HEAD, 4096);
  send(1, HEAD, 64);
  wait_cycles(20);
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 2, $sformatf("func %0d passed with %0d shared credits free", HEAD, shared_free()));

  // one credit each would leave less than the held part
  for (int p = 0; p < 8; p++)
    if (p != 1)
      send(p, waiter[p], 64);
  for (int i = 0; i < 8; i++)
    send(6, STREAM, 64);
  wait_cycles(40);
  for (int p = 0; p < 8; p++)
    if (p != 1)
      expect_true(queued(waiter[p]) == 1,
                  $sformatf("func %0d drew a credit beside a held part of 64 with %0d free", waiter[p], shared_free()));
  expect_true(queued(STREAM) == 8, $sformatf("func %0d has %0d reads waiting, expected 8", STREAM, queued(STREAM)));

  // a reserved credit on a shared tag leaves one of the two free
  send(7, BESIDE, 64);
  wait_cycles(GRANT_BOUND);
  expect_true(queued(BESIDE) == 0, $sformatf("func %0d not granted a shared tag with two free beside the hold", BESIDE));
  if (queued(BESIDE) == 0)
    beside_read = take_held(BESIDE);

  // Its own credits back, func 52's list is streamed in turn with the
  // waiters' replays. One scanner round, 16 replay slots for its 8 reads
  // and the pipeline come to about 50 cycles, and 80 leaves margin.
  schedule_cpl(stream_read.tag, 4096, 0, cycle);
  start = cycle;
  wait_granted(STREAM, STREAM_BOUND);
  if (queued(STREAM) == 0)
    $display("    func %0d streamed 8 reads within %0d cycles of its release", STREAM, func_granted[STREAM] - start);

  // Bucket writes wake the held head's record, which names the read behind
  // it, and one more credit then covers its part exactly.
  for (int i = 0; i < 3; i++)
    cfg_write(1, HEAD, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_cycles(40);
  expect_true(queued(HEAD) == 2, $sformatf("func %0d passed after a bucket write with %0d shared credits free", HEAD, shared_free()));
  give_back(FILLER, FILLER, 1, cycle);
  start = cycle;
  while (queued(HEAD) == 2 && cycle - start < GRANT_BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d not granted within %0d cycles of its part coming free", HEAD, GRANT_BOUND));
  for (int p = 0; p < 8; p++)
    if (p != 1)
      expect_true(queued(waiter[p]) == 1, $sformatf("func %0d passed with the held part taken", waiter[p]));
  if (queued(HEAD) == 1)
    head_read = take_held(HEAD);

  // With the credits back, every waiter misses on the shared tags.
  release_held(FILLER);
  wait_cycles(HOLD_WAIT);

  // A split draw beside a head held on tags may leave the pool empty.
  draw_shared(0, FILLER, shared_free() - 32);
  send(2, SPLIT, 4096);
  wait_cycles(GRANT_BOUND);
  expect_true(queued(SPLIT) == 0,
              $sformatf("func %0d not granted 32 shared credits with 32 free beside a head held on tags", SPLIT));

  // The pool is now empty, so the holder misses on one credit. Two credits
  // back at the decision of a one-credit read of func 40 leave that one free.
  wait_cycles(30);
  @(negedge clk);
  #(period_ns * clk_scale / 4.0);
  start = cycle;
  schedule_cpl(head_read.tag, 128, 0, start + 5);
  repeat (2) @(negedge clk);
  #(period_ns * clk_scale / 4.0);
  send(0, FILLER, 64);
  wait_cycles(GRANT_BOUND);
  expect_true(queued(FILLER) == 0, $sformatf("func %0d not granted a credit that left the held credit free", FILLER));
  release_held(FILLER);
  release_held(SPLIT);
  wait_cycles(40);

  // The holder is replayed only while the tag pool is live, and until it
  // has missed twice under the hold, a waiter's replay in flight can take a
  // freed tag first. The first freed tag therefore only opens the pool for
  // 255 cycles and goes to any waiter. The holder then keeps one tag at all
  // times, and each later tag goes to the holder that the pointer reaches.
  tag_reads.push_back(beside_read);
  tag_reads.push_back(head_read);
  for (int i = 0; i < 8; i++) begin
    h = tag_reads.pop_front();
    schedule_cpl(h.tag, h.len, 0, cycle);
    wait_first_granted(waiter, GRANT_BOUND, next);
    if (next < 0) begin
      model.fail($sformatf("no waiter granted within %0d cycles of a free shared tag", GRANT_BOUND));
      break;
    end
    order.push_back(next);
    tag_reads.push_back(take_held(waiter[next]));
    waiter[next] = -1;
    wait_cycles(ROUND);
  end
  foreach (tag_reads[i])
    held_q.push_back(tag_reads[i]);

  // the other seven follow the ports round, skipping the first taker
  round_ok = order.size() == 8;
  ports = "";
  foreach (order[i])
    ports = $sformatf("%s %0d", ports, order[i]);
  if (round_ok) begin
    next = order[1];
    for (int i = 1; i < 8; i++) begin
      if (next == order[0])
        next = (next + 1) % 8;
      if (order[i] != next)
        round_ok = 0;
      next = (next + 1) % 8;
    end
  end
  $display("    shared tags taken by the waiters of ports%s", ports);
  expect_true(round_ok, $sformatf("waiters of ports%s took the shared tags after the first out of port order", ports));

  // give everything back
  for (int f = FILLER; f < WAITERS + 8; f++)
    host_hold[f] = 0;
  release_held();
  wait_idle(5000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, BESIDE, quota_word(0, 0, 2048));
  cfg_write(0, SPLIT, quota_word(0, 0, 2048));
  cfg_write(0, STREAM, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 46 holds both shared tags and func 47 waits for one, while func 40
// streams 64-byte reads on its own tags with 60 shared credits free, so
// every such read leaves less than 64. A tag of func 46 is freed and taken
// again first, which keeps the tag pool live for 255 cycles. Func 47 then
// misses 3 times, takes the hold with 64 credits, and misses twice more
// under it, here on the tag, which keeps the part at 64. From then on no
// read of func 40 may pass until func 47 is granted on a freed tag, and the
// reads held back must pass after it.
task automatic hold_take();
  localparam int HOLD_WAIT = 220;
  localparam int STALL = 100;
  localparam int BOUND = 60;
  held_t h;
  longint start;
  longint last_grant;

  $display("  credits held from the take of a hold on a tag");
  cfg_write(0, 40, quota_word(255, 0, 2048));
  cfg_write(0, 42, quota_word(255, 1727, 2048));
  cfg_wait();
  host_hold[40] = 1;
  host_hold[46] = 1;
  host_hold[47] = 1;
  send(4, 46, 64);
  send(4, 46, 64);
  wait_granted(46, 200);
  draw_shared(0, 40, shared_free() - 60);
  host_hold[40] = 0;
  host_latency = 8;

  // open the tag pool with a read of func 46 that waits and takes its tag back
  h = take_held(46);
  send(4, 46, 64);
  wait_cycles(20);
  expect_true(queued(46) == 1, "func 46 drew a shared tag with none free");
  schedule_cpl(h.tag, h.len, 0, cycle);
  wait_granted(46, 40);

  // The head waits on a tag, and the reads stream past it until it holds.
  // 3 misses of 8, the pointer's 128 cycles and two held misses of 8 take
  // 176 cycles of the pool's 255, and 220 leave it holding.
  send(1, 47, 64);
  feed(0, 40, 1, 1, 64, 64, 0);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(47) == 1, "func 47 drew a shared tag with none free");

  // the held part of 64 blocks every shared draw of func 40
  last_grant = func_granted[40];
  wait_cycles(STALL);
  $display("    func 40 has %0d reads waiting, last granted %0d cycles ago", queued(40), cycle - func_granted[40]);
  expect_true(func_granted[40] == last_grant && queued(40) > 0,
              $sformatf("func 40 granted a credit beside a hold of 64 with %0d free", shared_free()));
  stop_feeds();

  // a freed tag ends the hold, and func 40 passes after it
  h = take_held(46);
  schedule_cpl(h.tag, h.len, 0, cycle);
  start = cycle;
  wait_granted(47, BOUND);
  wait_granted(40, 500);
  if (queued(47) == 0)
    $display("    func 47 granted %0d cycles after the tag was freed", func_granted[47] - start);
  expect_true(func_granted[40] > func_granted[47], "func 40 granted ahead of the held head of func 47");

  // give everything back
  host_hold[40] = 0;
  host_hold[46] = 0;
  host_hold[47] = 0;
  host_latency = 10;
  release_held();
  wait_idle(3000);
  cfg_write(0, 40, quota_word(0, 0, 2048));
  cfg_write(0, 42, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 62 holds on credits in slot 16, and the hold pointer stops on slot
// 17, where a 64-byte read of func 63 then waits beside the held part of 64
// with 63 shared credits free. Func 42 leaves 738 shared credits, enough
// for these levels above the floor of change 1. Func 63 starves there while func 62 holds,
// but must not take the hold from it. One more credit back must then go to
// func 62, and func 63 must wait until its own credit is free beside it.
task automatic hold_next_slot();
  localparam int FILLER = 40;
  localparam int SILENT = 42;
  localparam int HOLDER = 62;
  localparam int NEXT = 63;
  localparam int HOLD_WAIT = 300;
  localparam int STARVE_WAIT = 80;
  localparam int GRANT_BOUND = 30;
  longint start;

  $display("  a starved head in the slot after the holder's");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(255, 1310, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[HOLDER] = 1;
  host_hold[NEXT] = 1;
  draw_shared(0, FILLER, shared_free() - 62);

  // The holder misses its way to the hold while func 42 streams within its
  // reservation. Its reads space the holder's replays unevenly, because at
  // a steady 8 cycles they can fall on the pointer's visit of the slot in
  // every round until the pool is no longer live.
  send(1, HOLDER, 4096);
  feed(3, SILENT, 1, 1, 64, 64, 13);
  wait_cycles(20);
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HOLDER) == 1, $sformatf("func %0d passed with %0d shared credits free", HOLDER, shared_free()));

  // the next head misses on the held part until it starves
  send(1, NEXT, 64);
  wait_cycles(STARVE_WAIT);
  expect_true(queued(NEXT) == 1,
              $sformatf("func %0d drew a credit beside a held part of 64 with %0d free", NEXT, shared_free()));

  // the credit that completes the part goes to the holder
  start = cycle;
  give_back(FILLER, FILLER, 1, cycle);
  wait_granted(HOLDER, GRANT_BOUND);
  if (queued(HOLDER) == 0)
    $display("    func %0d granted %0d cycles after its part came back", HOLDER, func_granted[HOLDER] - start);
  expect_true(queued(NEXT) == 1 || func_granted[NEXT] > func_granted[HOLDER],
              $sformatf("func %0d took the hold of func %0d and was granted ahead of it", NEXT, HOLDER));

  // give everything back
  stop_feeds();
  host_hold[FILLER] = 0;
  host_hold[HOLDER] = 0;
  host_hold[NEXT] = 0;
  release_held();
  wait_granted(NEXT, 500);
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Funcs 10 to 16 reserve 64 credits each, and 25 held 4 KB reads of func 84
// take the other 1,600. A 4 KB read of func 90 then waits on a pool that
// nothing gives back, while ports 0 to 6 stream reads within their
// reservations, which return no shared credits. Replays of that read would
// take the admission slots of the stream. Func 16 then gives up its
// reservation, which frees exactly 64 shared credits with no release, and a
// waiting 4 KB read must be replayed and granted.
task automatic drained_pool();
  localparam int WINDOW = 2000;
  localparam int BOUND = 300;
  real rate;
  real cpl_rate;
  int waiting;
  longint start;

  $display("  4 KB read on a drained pool beside reads within their reservations");
  for (int f = 10; f <= 16; f++)
    cfg_write(0, f, quota_word(0, 64, 64));
  cfg_wait();
  host_latency = 12;

  // drain the shared pool with held reads
  host_hold[84] = 1;
  for (int i = 0; i < 25; i++)
    send(7, 84, 4096);
  start = cycle;
  while (queued(84) > 0 && cycle - start < 2000)
    @(posedge clk);
  wait_cycles(100);
  $display("    %0d reads of func 84 granted, %0d shared credits free", 25 - queued(84), shared_free());

  // stream within the reservations, then add the large read
  for (int p = 0; p < 7; p++)
    feed(p, 10 + p, 1, 1, 64, 64, 0);
  wait_cycles(300);
  send(7, 90, 4096);
  wait_cycles(300);
  expect_true(queued(90) == 1, "func 90 granted with the shared pool drained");

  // grant rate while the read waits
  measure(WINDOW, rate, cpl_rate);
  $display("    %0.4f grants a cycle over %0d cycles with func 90 waiting", rate, WINDOW);
  expect_true(queued(90) == 1, "func 90 granted with the shared pool drained");
  expect_true(rate >= 0.998, $sformatf("%0.4f grants a cycle beside a read waiting on a drained pool, below 0.998", rate));

  // free 64 shared credits by a reservation write
  feed_on[6] = 0;
  wait_granted(16, 200);
  wait_cycles(100);
  waiting = queued(84) + queued(90);
  cfg_write(0, 16, quota_word(0, 0, 64));
  cfg_wait();
  start = cycle;
  while (queued(84) + queued(90) == waiting && cycle - start < BOUND)
    @(posedge clk);
  expect_true(queued(84) + queued(90) < waiting,
              $sformatf("no waiting 4 KB read granted within %0d cycles of 64 shared credits freed by a write", BOUND));
  if (queued(84) + queued(90) < waiting)
    $display("    a waiting 4 KB read granted %0d cycles after the write", cycle - start);

  // give everything back
  stop_feeds();
  host_hold[84] = 0;
  release_held();
  wait_idle(5000);
  host_latency = 10;
  for (int f = 10; f <= 16; f++)
    cfg_write(0, f, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Funcs 100 to 120 each wait with a 4 KB read for 64 shared credits, three
// on every port but port 6, while func 52 waits on port 6 for its own
// credits with eight 64-byte reads. While the pool is live, the waiters'
// replays alone would take every replay slot, and the stream must still get
// every other one. Its release is accepted at the next edge and reaches the
// count at C0 + 4, a scanner round takes at most two cycles a head, each
// launch waits for at most one replay, and the last read is granted 8
// cycles after its launch.
//
// Five trials then bring the free credits from 63 to 64. The holder's part
// is kept at all times, so only the holder can pass, and it is replayed
// ahead of the scanner in the cycle after its last decision, or one cycle
// later when the speculative register still holds a waiter. The credit is
// accepted at the next edge and counts at C0 + 4, the replay after it may
// wait one more cycle for the scrubber, and the bench sees a grant two edges
// after its decision. Three more trials give the credit 10, 18 and 26
// cycles after func 52 gets back the credits of a list of 40 reads, which is
// streamed in bursts of 16. The stream takes the replay slots in turn with
// the register, so each of the two launches may wait one cycle more.
//
// Then, with the pool no longer live, the scanner must pass the waiters
// over and wake a list of eight within the first bound. Last, a reservation
// write frees exactly the held part without a release. The pool covers the
// part, so it is live, and the holder must be granted.
task automatic replay_share();
  localparam int FILLER = 40;
  localparam int SILENT = 42;
  localparam int STREAM = 52;
  localparam int FIRST_WAITER = 100;
  localparam int WAITERS = 21;
  localparam int READS = 8;
  localparam int STREAM_BOUND = 1 + 4 + 2 * (WAITERS + 1) + 2 * READS + 8;
  localparam int HELD_BOUND = 1 + 4 + 7 + 1 + 1 + 2;
  localparam int HELD_TRIALS = 5;
  localparam int STREAM_TRIALS = 3;
  localparam int STREAM_LEAD = 10;
  localparam int LONG_LIST = 40;
  localparam int HOLD_WAIT = 200;
  localparam int POOL_WINDOW = 255;
  localparam int WRITE_BOUND = 100;
  held_t stream_read;
  longint opened;
  int left;
  int granted;
  int bound;

  $display("  stream beside %0d speculative replays", WAITERS);
  cfg_write(0, SILENT, quota_word(0, 1400, 2048));
  cfg_write(0, STREAM, quota_word(9, 64, 0));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[STREAM] = 1;
  for (int i = 0; i < WAITERS; i++)
    host_hold[FIRST_WAITER + i] = 1;

  // leave 584 shared credits with func 42's reservation, fill func 52's
  // own, and draw all but 61 with func 40
  send(6, STREAM, 4096);
  wait_granted(STREAM, 200);
  stream_read = take_held(STREAM);
  draw_shared(0, FILLER, shared_free() - 61);

  // queue the stream's reads on own credits and the waiters on the pool
  for (int i = 0; i < READS; i++)
    send(6, STREAM, 64);
  for (int i = 0; i < WAITERS; i++)
    send(i % 7 == 6 ? 7 : i % 7, FIRST_WAITER + i, 4096);
  wait_cycles(60);
  expect_true(queued(STREAM) == READS, $sformatf("func %0d has %0d reads waiting, expected %0d", STREAM, queued(STREAM), READS));
  expect_true(waiters_left(FIRST_WAITER, WAITERS) == WAITERS, $sformatf("a waiter passed with %0d shared credits free", shared_free()));

  // open the pool with one credit back, then release the stream's credits
  give_back(FILLER, FILLER, 1, cycle);
  opened = cycle;
  wait_cycles(40);
  schedule_cpl(stream_read.tag, 4096, 0, cycle);
  stream_within(STREAM, STREAM_BOUND, "with the pool live");

  // Reopen the pool before it closes, so that the holder keeps being
  // replayed, and leave it time to miss twice under the hold.
  while (cycle < opened + POOL_WINDOW - 40)
    @(posedge clk);
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(waiters_left(FIRST_WAITER, WAITERS) == WAITERS, $sformatf("a waiter passed with %0d shared credits free", shared_free()));

  // complete the held part, then give 63 back for the next holder
  for (int trial = 0; trial < HELD_TRIALS + STREAM_TRIALS; trial++) begin
    bound = trial < HELD_TRIALS ? HELD_BOUND : HELD_BOUND + 2;
    left = waiters_left(FIRST_WAITER, WAITERS);
    if (trial >= HELD_TRIALS) begin
      schedule_cpl(stream_read.tag, 4096, 0, cycle);
      wait_cycles(STREAM_LEAD + 8 * (trial - HELD_TRIALS));
    end
    give_back(FILLER, FILLER, 1, cycle);
    opened = cycle;
    while (waiters_left(FIRST_WAITER, WAITERS) == left && cycle - opened < bound)
      @(posedge clk);
    granted = left - waiters_left(FIRST_WAITER, WAITERS);
    expect_true(granted == 1, $sformatf("%0d waiters granted within %0d cycles of 64 shared credits free%s, expected 1",
                                        granted, bound, trial < HELD_TRIALS ? "" : " beside a stream"));
    if (granted == 1)
      $display("    a waiter granted %0d cycles after the credit that completed its part%s", cycle - opened,
               trial < HELD_TRIALS ? "" : " beside a stream");
    if (trial == HELD_TRIALS + STREAM_TRIALS - 1)
      break;
    wait_cycles(10);
    give_back(FILLER, FILLER, 63, cycle);

    // queue a long list of func 52 behind its full reservation
    if (trial >= HELD_TRIALS - 1) begin
      wait_granted(STREAM, 1000);
      release_held(STREAM);
      wait_cycles(40);
      send(6, STREAM, 4096);
      wait_granted(STREAM, 200);
      stream_read = take_held(STREAM);
      for (int i = 0; i < LONG_LIST; i++)
        send(i % 8, STREAM, 64);
    end
    wait_cycles(HOLD_WAIT);
  end
  wait_granted(STREAM, 1000);

  // fill the reservation again, and let the pool close
  release_held(STREAM);
  wait_cycles(40);
  send(6, STREAM, 4096);
  wait_granted(STREAM, 200);
  stream_read = take_held(STREAM);
  for (int i = 0; i < READS; i++)
    send(6, STREAM, 64);
  while (cycle < opened + POOL_WINDOW + 20)
    @(posedge clk);
  schedule_cpl(stream_read.tag, 4096, 0, cycle);
  stream_within(STREAM, STREAM_BOUND, "with the pool closed");

  // free exactly the held part by a reservation write, with no release
  left = waiters_left(FIRST_WAITER, WAITERS);
  cfg_write(0, SILENT, quota_word(0, 1400 - 64, 2048));
  cfg_wait();
  opened = cycle;
  while (waiters_left(FIRST_WAITER, WAITERS) == left && cycle - opened < WRITE_BOUND)
    @(posedge clk);
  granted = left - waiters_left(FIRST_WAITER, WAITERS);
  expect_true(granted == 1, $sformatf("%0d waiters granted within %0d cycles of a write that freed 64 shared credits, expected 1",
                                      granted, WRITE_BOUND));
  if (granted == 1)
    $display("    a waiter granted %0d cycles after the write that freed its part", cycle - opened);

  // give everything back
  host_hold[FILLER] = 0;
  host_hold[STREAM] = 0;
  for (int i = 0; i < WAITERS; i++)
    host_hold[FIRST_WAITER + i] = 0;
  release_held();
  wait_idle(5000);
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, STREAM, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Heads of funcs 140 to 149 each wait with a 640-byte read for 10 shared
// credits with 9 free, on port 2. A starved one takes the hold, and its
// first miss under it sets the held part to its own 10. In each trial two
// credits come back on a read of func 40 while a 128-byte read of one of
// funcs 124 to 132 arrives. These reserve one credit each, so the read needs
// one shared credit. Decided at the release edge (C0 + 4) or later, it
// leaves exactly the held part, so it must pass at its first decision, 8
// cycles after acceptance at the bench and one more for each slot that a
// replay or the scrubber takes first. The holder passes next, and another
// head holds before the next trial. The trials move the read by one cycle
// each, from a decision at the release edge to four edges after it.
//
// The holder is replayed every few cycles, and the two credits cover its
// part as well. When its replay is decided between the release edge and
// the read's decision, the holder passes first, and the read then rightly
// waits beside the next holder's part. The ports do not show the replays,
// so such a trial is told by the holder's grant, which comes before the
// read's grant could. The read then passes on the one shared credit left,
// or on a second reserved credit written from it, and the trial is repeated
// with the next read, one cycle later against the holder's replays, at most
// REPEATS times in all.
task automatic part_at_release();
  localparam int FILLER = 40;
  localparam int SILENT = 42;
  localparam int FIRST_DRAW = 124;
  localparam int TRIALS = 5;
  localparam int REPEATS = 4;
  localparam int DRAWS = TRIALS + REPEATS;
  localparam int FIRST_HEAD = 140;
  localparam int HEADS = 10;
  localparam int HOLD_WAIT = 220;
  localparam int FIRST_DECISION = 8 + 2;
  localparam int GRANT_WAIT = 100;
  int draw;
  int draws;
  int repeats;
  int lead;
  int left;
  longint release_edge;
  longint latency;
  longint head_grant;
  longint trial_start;

  $display("  draws at the release edge beside a held part of 10");
  cfg_write(0, SILENT, quota_word(0, 1520, 2048));
  for (int i = 0; i < DRAWS; i++)
    cfg_write(0, FIRST_DRAW + i, quota_word(0, 1, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  for (int i = 0; i < DRAWS; i++)
    host_hold[FIRST_DRAW + i] = 1;
  for (int i = 0; i < HEADS; i++)
    host_hold[FIRST_HEAD + i] = 1;

  // leave 8 shared credits, queue the heads, and open the pool with one more
  draw_shared(0, FILLER, shared_free() - 8);
  for (int i = 0; i < HEADS; i++)
    send(2, FIRST_HEAD + i, 640);
  wait_cycles(40);
  give_back(FILLER, FILLER, 1, cycle);

  draws = 0;
  repeats = 0;
  for (int trial = 0; trial < TRIALS;) begin
    if (draws == DRAWS) begin
      model.fail($sformatf("no read left for trial %0d after %0d repeats", trial, repeats));
      break;
    end
    draw = FIRST_DRAW + draws;
    draws++;
    wait_cycles(HOLD_WAIT + repeats);
    left = waiters_left(FIRST_HEAD, HEADS);
    trial_start = cycle;
    expect_true(shared_free() == 9, $sformatf("%0d shared credits free before trial %0d, expected 9", shared_free(), trial));
    expect_true(left > 0, $sformatf("no head waiting before trial %0d", trial));

    // return two credits and send the read around their release
    @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    give_back(FILLER, FILLER, 2, cycle + 4);
    repeat (trial + 1) @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    send(4, draw, 128);
    wait_cycles(GRANT_WAIT);

    // number the decision from both accepting edges
    release_edge = last_cpl_cycle + 4;
    lead = int'(func_accepted[draw] + 6 - release_edge);
    if (lead < 0) begin
      model.fail($sformatf("trial %0d placed the read of func %0d %0d edges ahead of the release", trial, draw, -lead));
      break;
    end

    // The first grant of a head in this trial, if any. Seen before the
    // read's grant would be seen from its first decision, it was decided
    // ahead of that decision.
    head_grant = 0;
    for (int f = FIRST_HEAD; f < FIRST_HEAD + HEADS; f++)
      if (func_granted[f] >= trial_start && (head_grant == 0 || func_granted[f] < head_grant))
        head_grant = func_granted[f];
    if (head_grant != 0 && head_grant <= func_accepted[draw] + FIRST_DECISION
        && (queued(draw) > 0 || head_grant < func_granted[draw])) begin
      repeats++;
      $display("    trial %0d: a holder granted %0d cycles after the release, ahead of the read; repeated",
               trial, head_grant - release_edge);
      if (repeats > REPEATS) begin
        model.fail($sformatf("trial %0d repeated more than %0d times", trial, REPEATS));
        break;
      end

      // Until the next head holds, the read may take the one shared credit
      // left. Otherwise it passes on a second reserved credit, which the
      // write takes from that credit. Either way 9 come back for the next
      // trial.
      if (queued(draw) > 0) begin
        cfg_write(0, draw, quota_word(0, 2, 2048));
        cfg_wait();
        wait_cycles(GRANT_WAIT);
      end
      expect_true(queued(draw) == 0, $sformatf("func %0d not granted on a reservation of its whole read", draw));
      expect_true(shared_free() == 0, $sformatf("%0d shared credits free after a repeated trial %0d, expected 0",
                                                shared_free(), trial));
      expect_true(waiters_left(FIRST_HEAD, HEADS) == left - 1,
                  $sformatf("%0d heads waiting after a repeated trial %0d, expected %0d",
                            waiters_left(FIRST_HEAD, HEADS), trial, left - 1));
      give_back(FILLER, FILLER, 9, cycle);
      continue;
    end

    if (queued(draw) > 0) begin
      model.fail($sformatf("func %0d decided %0d edges after the release not granted within %0d cycles beside a held part of 10",
                           draw, lead, GRANT_WAIT));
      break;
    end
    latency = func_granted[draw] - func_accepted[draw];
    $display("    trial %0d: decision %0d edges after the release, granted %0d cycles after acceptance", trial, lead, latency);
    expect_true(latency <= FIRST_DECISION,
                $sformatf("func %0d decided %0d edges after the release passed %0d cycles after acceptance, above %0d",
                          draw, lead, latency, FIRST_DECISION));
    expect_true(waiters_left(FIRST_HEAD, HEADS) == left - 1,
                $sformatf("%0d heads waiting after trial %0d, expected %0d", waiters_left(FIRST_HEAD, HEADS), trial, left - 1));

    // back to 9 free for the next holder
    trial++;
    if (trial < TRIALS)
      give_back(FILLER, FILLER, 9, cycle);
  end
  $display("    %0d trials repeated", repeats);

  // give everything back
  host_hold[FILLER] = 0;
  for (int i = 0; i < DRAWS; i++)
    host_hold[FIRST_DRAW + i] = 0;
  for (int i = 0; i < HEADS; i++)
    host_hold[FIRST_HEAD + i] = 0;
  release_held();
  wait_idle(5000);
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  for (int i = 0; i < DRAWS; i++)
    cfg_write(0, FIRST_DRAW + i, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Count the funcs from first on that still have a request waiting
function automatic int waiters_left(int first, int count);
  int left;
  left = 0;
  for (int f = first; f < first + count; f++)
    if (queued(f) > 0)
      left++;
  return left;
endfunction

// Wait for the reads of a woken list, counted from its release
task automatic stream_within(int func, int limit, string label);
  longint start;
  int count;
  count = queued(func);
  start = cycle;
  while (queued(func) > 0 && cycle - start < limit)
    @(posedge clk);
  expect_true(queued(func) == 0, $sformatf("func %0d has %0d of %0d reads waiting %0d cycles after its release %s",
                                           func, queued(func), count, limit, label));
  if (queued(func) == 0)
    $display("    func %0d streamed %0d reads within %0d cycles of its release %s", func, count, cycle - start, label);
endtask

// Heads of funcs 192 to 215 wait for a shared tag with a 64-byte read each,
// three on every port. Funcs 224 and 226 reserve all tags but two, which
// func 228 holds, and no shared tag has come back for 300 cycles, so the
// heads are not replayed while they wait. A write that lowers the
// reservation of func 224 by 24 then frees a tag for every head at once,
// with no release and no other request waiting. The round robin visits one
// head a cycle and every admission slot goes to a replay, so the grants
// must come one a cycle, with two slots to spare for the scrubber.
task automatic tags_opened_at_once();
  localparam int FIRST_HEAD = 192;
  localparam int HEADS = 24;
  localparam int RESERVE = 224;
  localparam int OTHER = 226;
  localparam int FILLER = 228;
  localparam int SPREAD = HEADS + 2;
  longint opened;
  longint first_grant_cycle;
  longint last_grant_cycle;

  $display("  %0d heads on shared tags opened by one reservation write", HEADS);
  cfg_write(0, RESERVE, quota_word(255, 0, 2048));
  cfg_write(0, OTHER, quota_word(255, 0, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  send(0, FILLER, 64);
  send(0, FILLER, 64);
  wait_granted(FILLER, 200);
  wait_cycles(300);

  // queue the heads, which must all wait
  for (int i = 0; i < HEADS; i++)
    send(i % 8, FIRST_HEAD + i, 64);
  wait_cycles(100);
  expect_true(waiters_left(FIRST_HEAD, HEADS) == HEADS,
              $sformatf("%0d of %0d heads drew a shared tag with none free", HEADS - waiters_left(FIRST_HEAD, HEADS), HEADS));

  // open the pool and time the grants
  cfg_write(0, RESERVE, quota_word(255 - HEADS, 0, 2048));
  opened = cycle;
  while (waiters_left(FIRST_HEAD, HEADS) > 0 && cycle - opened < 400)
    @(posedge clk);
  expect_true(waiters_left(FIRST_HEAD, HEADS) == 0,
              $sformatf("%0d heads still waiting 400 cycles after the write", waiters_left(FIRST_HEAD, HEADS)));
  first_grant_cycle = func_granted[FIRST_HEAD];
  last_grant_cycle = func_granted[FIRST_HEAD];
  for (int i = 1; i < HEADS; i++) begin
    if (func_granted[FIRST_HEAD + i] < first_grant_cycle)
      first_grant_cycle = func_granted[FIRST_HEAD + i];
    if (func_granted[FIRST_HEAD + i] > last_grant_cycle)
      last_grant_cycle = func_granted[FIRST_HEAD + i];
  end
  $display("    %0d heads granted over %0d cycles, the first %0d cycles after the write was sent",
           HEADS, last_grant_cycle - first_grant_cycle + 1, first_grant_cycle - opened);
  expect_true(last_grant_cycle - first_grant_cycle + 1 <= SPREAD,
              $sformatf("%0d heads granted over %0d cycles, more than %0d", HEADS, last_grant_cycle - first_grant_cycle + 1, SPREAD));

  // give everything back
  host_hold[FILLER] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, RESERVE, quota_word(0, 0, 2048));
  cfg_write(0, OTHER, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Leave free shared credits, with 384 drawn by filler above change 1's floor
// and the rest reserved by silent. The draws fit in one bucket's burst and
// leave room for a reservation of 64 above the capacity floor of 321.
task automatic leave_shared(int filler, int silent, int silent_tags, int free);
  localparam int DRAW = 384;
  localparam int DRAWN_TO = 400;

  cfg_write(0, silent, quota_word(silent_tags, shared_free() - DRAW - DRAWN_TO, 2048));
  cfg_wait();
  draw_shared(0, filler, DRAW);
  cfg_write(0, silent, quota_word(silent_tags, model.rcred[silent] + DRAWN_TO - free, 2048));
  cfg_wait();
  expect_true(shared_free() == free, $sformatf("%0d shared credits free, expected %0d", shared_free(), free));
endtask

// A 4 KB read of func 238 waits for 64 shared credits with 63 free and takes
// the hold. It draws on its one reserved tag, and func 236 holds the one
// shared tag, so the tag pool is never live. A quota write that reserves 64
// credits for func 238 must wake it, and it must be granted within BOUND
// cycles of the response, while no shared credit or tag comes back.
task automatic write_wakes_holder();
  localparam int FILLER = 232;
  localparam int SILENT = 234;
  localparam int TAKER = 236;
  localparam int HEAD = 238;
  localparam int HOLD_WAIT = 300;

  // The woken head is launched within a few admission slots and granted 8
  // cycles later. Without the wake it waits for a shared release, and none
  // comes here, so 100 cycles leave a wide margin both ways.
  localparam int BOUND = 100;
  longint answered;

  $display("  quota write to the function of a held head");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(255, 0, 2048));
  cfg_write(0, HEAD, quota_word(1, 0, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[TAKER] = 1;
  host_hold[HEAD] = 1;

  // func 236 takes the shared tag, func 232 draws on its own tags
  send(0, TAKER, 64);
  wait_granted(TAKER, 200);
  leave_shared(FILLER, SILENT, 255, 62);

  // One credit back keeps the credit pool live while the head misses its
  // way to the hold. The tag pool stays closed, so the holder is not
  // replayed after that.
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

  // Free a 64th credit with no release, then reserve 64 for the head.
  // Without change 1's floor the first write already covers the read, so the
  // head may pass before the second write, which then gets status 3.
  cfg_write(0, SILENT, quota_word(255, model.rcred[SILENT] - 1, 2048));
  cfg_write(0, HEAD, quota_word(1, 64, 2048), -1);
  cfg_wait();
  answered = cycle;
  expect_true(queued(HEAD) == 0 || model.rcred[HEAD] == 64,
              $sformatf("reservation of 64 credits for waiting func %0d refused", HEAD));
  while (queued(HEAD) > 0 && cycle - answered < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a quota write that reserved its whole read",
                        HEAD, BOUND));
  if (queued(HEAD) == 0 && func_granted[HEAD] < answered)
    $display("    func %0d granted before the write's response", HEAD);
  else if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the write's response", HEAD, func_granted[HEAD] - answered);

  // give everything back
  host_hold[FILLER] = 0;
  host_hold[TAKER] = 0;
  host_hold[HEAD] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 240 holds its 2 reserved tags with two 64-byte reads and funcs 242 to
// 249 hold the other 510, so its third read fails on its tag bank with a
// wake at once, misses and takes the hold. The completion of its first read
// frees a reserved tag and no shared one, and the third read must be granted
// within BOUND cycles of it.
task automatic holder_at_once();
  localparam int HEAD = 240;
  localparam int FIRST_FILLER = 242;
  localparam int FILLERS = 8;
  localparam int HOLD_WAIT = 300;

  // The freed tag can be taken 6 edges after the completion, by a replay
  // granted 8 cycles after its launch. Without a wake the head waits for a
  // shared tag to come back, and none does here.
  localparam int BOUND = 100;
  held_t h;
  longint freed;

  $display("  held head with a wake at once, covered by its own reserved tag");
  cfg_write(0, HEAD, quota_word(2, 0, 2048));
  cfg_wait();
  host_hold[HEAD] = 1;
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 1;

  // the head takes its reserved tags, the fillers all the others
  send(0, HEAD, 64);
  send(0, HEAD, 64);
  wait_granted(HEAD, 200);
  for (int i = 0; i < TAGS - 2; i++)
    send(i % FILLERS, FIRST_FILLER + i % FILLERS, 64);
  for (int i = 0; i < FILLERS; i++)
    wait_granted(FIRST_FILLER + i, 2000);

  // the third read misses on its tag bank until it holds
  send(0, HEAD, 64);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d granted with every tag outstanding", HEAD));

  // free one of the head's reserved tags
  h = take_held(HEAD);
  schedule_cpl(h.tag, h.len, 0, cycle);
  freed = cycle;
  while (queued(HEAD) > 0 && cycle - freed < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a completion that freed its reserved tag",
                        HEAD, BOUND));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after its reserved tag was freed", HEAD, func_granted[HEAD] - freed);

  // give everything back
  host_hold[HEAD] = 0;
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 250 reserves 128 credits with a cap of 128 and holds two 4 KB reads
// on them, and its next 4 KB read waits for 64 shared credits with 32 free.
// The completion of its oldest read gives back 64 reserved credits, which
// cover the waiting read, and it must be granted within BOUND cycles, while
// no other function gives back shared credits or tags. The read waits in the
// scan in the first trial and holds the pools in the second.
task automatic own_release_covers();
  localparam int HEAD = 250;
  localparam int FILLER = 252;
  localparam int SILENT = 254;
  localparam int QUIET = 300;

  // The release counts 4 cycles after the completion, and a replay is
  // granted 8 cycles after its launch. Without a wake the read waits for
  // shared credits to come back, and none do here.
  localparam int BOUND = 100;
  held_t h;
  longint released;

  $display("  head on the shared pool covered by its own reservation");
  cfg_write(0, HEAD, quota_word(0, 128, 128));
  cfg_wait();
  host_hold[HEAD] = 1;
  host_hold[FILLER] = 1;

  // fill the reservation, and leave 32 shared credits
  send(0, HEAD, 4096);
  send(0, HEAD, 4096);
  wait_granted(HEAD, 200);
  leave_shared(FILLER, SILENT, 0, 32);

  for (int trial = 0; trial < 2; trial++) begin

    // send the read once the pool's window has closed
    wait_cycles(QUIET);
    send(1, HEAD, 4096);
    wait_cycles(40);
    expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

    // One credit back opens the window, and the read misses its way to the
    // hold before the window closes again.
    if (trial == 1) begin
      give_back(FILLER, FILLER, 1, cycle);
      wait_cycles(QUIET);
      expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
    end

    // complete the oldest read
    h = take_held(HEAD);
    schedule_cpl(h.tag, h.len, 0, cycle);
    released = cycle;
    while (queued(HEAD) > 0 && cycle - released < BOUND)
      @(posedge clk);
    expect_true(queued(HEAD) == 0,
                $sformatf("func %0d %s not granted within %0d cycles of its own release of 64 reserved credits",
                          HEAD, trial == 0 ? "waiting" : "holding", BOUND));
    if (queued(HEAD) == 0)
      $display("    func %0d %s granted %0d cycles after its own release", HEAD, trial == 0 ? "waiting" : "holding",
               func_granted[HEAD] - released);
    else
      break;
  end

  // give everything back
  host_hold[HEAD] = 0;
  host_hold[FILLER] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// A 4 KB read of func 238 waits for 64 shared credits on its one reserved
// tag, with 62 free, while func 236 holds the one shared tag. One credit back
// keeps the credit pool live while the head misses its way to the hold, and
// then nothing comes back for HOLD_WAIT cycles. The completion of a whole
// read of func 120 gives back 64 shared credits and no shared tag, which
// covers the head, and it must be granted within BOUND cycles of it.
task automatic holder_on_credits();
  localparam int FILLER = 120;
  localparam int SILENT = 121;
  localparam int TAKER = 236;
  localparam int HEAD = 238;
  localparam int HOLD_WAIT = 600;

  // The draw is larger than a bucket's burst, and the reads past the burst
  // wait on the bucket's refill.
  localparam int DRAW_LIMIT = 4000;

  // The release opens the credit pool for 255 cycles, and a replay is
  // granted 8 cycles after its launch. The tag pool stays closed until func
  // 236 gives its tag back, which it does only after the check.
  localparam int BOUND = 100;
  held_t whole;
  longint released;

  $display("  held head on shared credits, drawing a reserved tag, covered by a shared release");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(TAGS - 257, 0, 2048));
  cfg_write(0, HEAD, quota_word(1, 0, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[TAKER] = 1;
  host_hold[HEAD] = 1;

  // func 236 takes the shared tag, func 120 draws on its own tags
  send(0, TAKER, 64);
  wait_granted(TAKER, 200);
  draw_shared(0, FILLER, shared_free() - 62, DRAW_LIMIT);
  whole = take_held(FILLER);

  // queue the head, then let it miss its way to the hold
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

  // give back 64 shared credits and a reserved tag
  schedule_cpl(whole.tag, whole.len, 0, cycle);
  released = cycle;
  while (queued(HEAD) > 0 && cycle - released < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a release of 64 shared credits, with no shared tag free",
                        HEAD, BOUND));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the release, %0d shared credits free", HEAD,
             func_granted[HEAD] - released, shared_free());

  // give everything back
  host_hold[FILLER] = 0;
  host_hold[TAKER] = 0;
  host_hold[HEAD] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Funcs 236 and 239 reserve 64 and 128 credits and no tags, and their 4 KB
// reads take the two shared tags. A second 4 KB read of func 239 is covered
// by its reservation and waits for a shared tag. Three 64-byte completions
// of its first read each give it one replay, which misses on the tag, so it
// takes the hold. The completion of func 236's read then frees a shared tag
// and no shared credit, and the head must be granted within BOUND cycles of
// it.
task automatic holder_on_tag();
  localparam int FILLER = 120;
  localparam int SILENT = 121;
  localparam int TAKER = 236;
  localparam int HEAD = 239;
  localparam int QUIET = 300;
  localparam int GAP = 60;
  localparam int HOLD_WAIT = 600;
  localparam int DRAW_LIMIT = 4000;

  // The freed tag opens the tag pool for 255 cycles, and a replay is granted
  // 8 cycles after its launch. No shared credit comes back until the check
  // is over.
  localparam int BOUND = 100;
  held_t own;
  held_t taken;
  longint freed;

  $display("  held head on a shared tag, with its credits reserved, covered by a freed tag");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(TAGS - 257, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 64, 2048));
  cfg_write(0, HEAD, quota_word(0, 128, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[TAKER] = 1;
  host_hold[HEAD] = 1;

  // Funcs 236 and 239 take the shared tags. Func 120 leaves 63 shared
  // credits, one short of the 64 that a hold keeps, so that the credit pool
  // never covers the held part while the head waits.
  send(0, TAKER, 4096);
  send(1, HEAD, 4096);
  wait_granted(TAKER, 200);
  wait_granted(HEAD, 200);
  taken = take_held(TAKER);
  own = take_held(HEAD);
  draw_shared(0, FILLER, shared_free() - 63, DRAW_LIMIT);

  // send the second read once the tag pool's window has closed
  wait_cycles(QUIET);
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // Each release of one reserved credit of the head's own read makes the
  // head live for one replay, which misses on the tag.
  for (int i = 0; i < 3; i++) begin
    wait_cycles(GAP);
    schedule_cpl(own.tag, 64, 0, cycle);
  end
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // free a shared tag with reserved credits
  schedule_cpl(taken.tag, taken.len, 0, cycle);
  freed = cycle;
  while (queued(HEAD) > 0 && cycle - freed < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a completion that freed a shared tag, with its credits reserved",
                        HEAD, BOUND));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the shared tag was freed, %0d shared credits free", HEAD,
             func_granted[HEAD] - freed, shared_free());

  // give everything back
  schedule_cpl(own.tag, own.len - 3 * 64, 0, cycle);
  host_hold[FILLER] = 0;
  host_hold[TAKER] = 0;
  host_hold[HEAD] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// A 4 KB read of func 152 takes the hold on 64 shared credits with 63 free,
// while shared tags stay free, and no shared credit comes back after that.
// Funcs 160 to 167 then stream 64-byte reads within their reservations on
// every port. A holder on credits alone is not replayed while the credit
// pool is below its part, so every admission slot but the scrubber's must
// give a grant. One more credit then covers the part, and the head must be
// granted.
task automatic credit_holder_beside_streams();
  localparam int FILLER = 150;
  localparam int SILENT = 151;
  localparam int HEAD = 152;
  localparam int FIRST_STREAM = 160;
  localparam int HOLD_WAIT = 300;
  localparam int SETTLE = 300;
  localparam int WINDOW = 2000;

  // A replay of the head every 8 cycles would leave about 0.87.
  localparam real RATE_BOUND = 0.98;
  localparam int BOUND = 100;
  real rate;
  real cpl_rate;
  longint released;

  $display("  head held on shared credits beside reads within their reservations, shared tags free");
  for (int p = 0; p < 8; p++)
    cfg_write(0, FIRST_STREAM + p, quota_word(0, 64, 64));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[HEAD] = 1;
  host_latency = 12;
  leave_shared(FILLER, SILENT, 0, 62);

  // One credit back keeps the pool live while the head misses its way to
  // the hold, and the window has closed at the end of the wait.
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

  // grant rate of the streams beside the holder
  for (int p = 0; p < 8; p++)
    feed(p, FIRST_STREAM + p, 1, 1, 64, 64, 0);
  wait_cycles(SETTLE);
  measure(WINDOW, rate, cpl_rate);
  $display("    %0.4f grants a cycle over %0d cycles beside func %0d held on credits, %0d shared credits free",
           rate, WINDOW, HEAD, shared_free());
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  expect_true(rate >= RATE_BOUND,
              $sformatf("%0.4f grants a cycle beside a head held on shared credits that the pool does not cover, below %0.2f",
                        rate, RATE_BOUND));

  // the credit that completes the part
  give_back(FILLER, FILLER, 1, cycle);
  released = cycle;
  while (queued(HEAD) > 0 && cycle - released < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of the credit that covers its part", HEAD, BOUND));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the credit that covers its part", HEAD, func_granted[HEAD] - released);

  // give everything back
  stop_feeds();
  host_hold[FILLER] = 0;
  host_hold[HEAD] = 0;
  release_held();
  wait_idle(3000);
  host_latency = 10;
  for (int p = 0; p < 8; p++)
    cfg_write(0, FIRST_STREAM + p, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 132 holds on 64 shared credits with 63 free, drawing its one reserved
// tag, while funcs 133 and 134 hold the two shared tags. A second read of
// func 134, covered by its reservation, waits on a shared tag, and one
// release of its own gives it a replay that misses on the tag while func 132
// holds. A whole completion of func 130 then gives back 64 shared credits and
// no tag, and func 132 must be granted within BOUND cycles. Its hold waits
// on the pool of its own last miss, not on that of the other head.
task automatic holder_beside_tag_miss();
  localparam int FILLER = 130;
  localparam int SILENT = 131;
  localparam int HEAD = 132;
  localparam int TAKER = 133;
  localparam int OTHER = 134;
  localparam int HOLD_WAIT = 300;
  localparam int MISS_WAIT = 60;
  localparam int DRAW_LIMIT = 4000;
  localparam int BOUND = 100;
  held_t whole;
  held_t other_read;
  longint released;

  $display("  held head on shared credits beside another head's miss on a shared tag");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(TAGS - 258, 0, 2048));
  cfg_write(0, HEAD, quota_word(1, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 64, 2048));
  cfg_write(0, OTHER, quota_word(0, 128, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[TAKER] = 1;
  host_hold[HEAD] = 1;
  host_hold[OTHER] = 1;

  // funcs 133 and 134 take the shared tags, func 130 leaves 62 shared credits
  send(0, TAKER, 4096);
  send(2, OTHER, 4096);
  wait_granted(TAKER, 200);
  wait_granted(OTHER, 200);
  other_read = take_held(OTHER);
  draw_shared(0, FILLER, shared_free() - 62, DRAW_LIMIT);
  whole = take_held(FILLER);

  // the head misses its way to the hold on credits
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  give_back(FILLER, FILLER, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

  // the other head misses once on the tag
  send(2, OTHER, 4096);
  wait_cycles(40);
  expect_true(queued(OTHER) == 1, $sformatf("func %0d drew a shared tag with none free", OTHER));
  schedule_cpl(other_read.tag, 64, 0, cycle);
  wait_cycles(MISS_WAIT);
  expect_true(queued(OTHER) == 1, $sformatf("func %0d drew a shared tag with none free", OTHER));

  // give back 64 shared credits and a reserved tag
  schedule_cpl(whole.tag, whole.len, 0, cycle);
  released = cycle;
  while (queued(HEAD) > 0 && cycle - released < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a release of 64 shared credits, after func %0d missed on a shared tag",
                        HEAD, BOUND, OTHER));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the release", HEAD, func_granted[HEAD] - released);

  // give everything back
  schedule_cpl(other_read.tag, other_read.len - 64, 0, cycle);
  host_hold[FILLER] = 0;
  host_hold[TAKER] = 0;
  host_hold[HEAD] = 0;
  host_hold[OTHER] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 0, 2048));
  cfg_write(0, OTHER, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 157 reserves one tag, and 128-byte reads of funcs 160 to 167 hold
// the other 511, so the one free tag is its own. 1-byte completions of reads
// in that tag's bank write the bank back at every edge for WRITES cycles, so
// a 64-byte read of func 157 misses on its bank, with a wake at once, and
// takes the hold. No shared tag comes back and no read of func 157 completes.
// Once the writes stop the read must be granted within BOUND cycles, because
// a held head whose record is a wake at once is replayed whatever the pools
// hold.
task automatic holder_on_bank();
  localparam int HEAD = 157;
  localparam int FIRST_FILLER = 160;
  localparam int FILLERS = 8;
  localparam int QUIET = 300;
  localparam int WRITERS = 3;
  localparam int WRITES = WRITERS * 127;
  localparam int BOUND = 100;
  bit outstanding [TAGS];
  held_t writer [$];
  int free_tag;
  int bank;
  longint base;
  longint last_write;

  $display("  held head on its tag bank, with no release");
  cfg_write(0, HEAD, quota_word(1, 0, 2048));
  cfg_wait();
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 1;

  // the fillers take every tag but the head's
  for (int i = 0; i < TAGS - 1; i++)
    send(i % FILLERS, FIRST_FILLER + i % FILLERS, 128);
  for (int i = 0; i < FILLERS; i++)
    wait_granted(FIRST_FILLER + i, 2000);
  foreach (held_q[i])
    outstanding[held_q[i].tag] = 1;
  free_tag = -1;
  foreach (outstanding[t])
    if (!outstanding[t])
      free_tag = t;
  bank = free_tag % 4;

  // pick the writers in the free tag's bank
  for (int i = 0; i < held_q.size() && writer.size() < WRITERS; i++)
    if (held_q[i].tag % 4 == bank) begin
      writer.push_back(held_q[i]);
      held_q.delete(i);
      i--;
    end
  wait_cycles(QUIET);

  // write the bank back at every edge, and send the head's read
  base = cycle;
  for (int k = 0; k < WRITES; k++)
    schedule_cpl(writer[k / 127].tag, 1, 0, base + k);
  wait_cycles(2);
  send(0, HEAD, 64);
  while (cpl_sched.size() > 0)
    @(posedge clk);
  last_write = last_cpl_cycle;
  expect_true(queued(HEAD) == 1 || func_granted[HEAD] > last_write,
              $sformatf("func %0d granted at cycle %0d while its only tag's bank %0d was written back up to cycle %0d",
                        HEAD, func_granted[HEAD], bank, last_write));

  while (queued(HEAD) > 0 && cycle - last_write < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of the last write-back of its tag's bank",
                        HEAD, BOUND));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the last write-back of bank %0d", HEAD,
             func_granted[HEAD] - last_write, bank);

  // give everything back
  foreach (writer[i])
    schedule_cpl(writer[i].tag, model.t_bytes[writer[i].tag], 0, cycle + i);
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 0;
  release_held();
  wait_idle(5000);
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 158 reserves one tag, and 128-byte reads of funcs 160 to 167 hold
// the other 511 on shared credits, so no shared tag is free and the one free
// tag is its own. Func 159 reserves credits until 62 shared credits are free,
// and a 4 KB read of func 158 misses its way to the hold on credits after
// one credit back. 1-byte completions of reads in the free tag's bank then
// write the bank back at every edge for WRITES cycles. The 64th byte of each
// of those reads gives back one shared credit, which makes the credit pool
// live, so the held head is replayed and misses on its bank. Once the writes
// stop, 66 shared credits cover its part and its bank is open, and it must
// be granted within BOUND cycles, while no shared tag comes back. A miss on
// the bank says nothing of the tag pool, which a head on a reserved tag does
// not need.
task automatic credit_holder_on_bank();
  localparam int HEAD = 158;
  localparam int SILENT = 159;
  localparam int FIRST_FILLER = 160;
  localparam int FILLERS = 8;
  localparam int HOLD_WAIT = 300;
  localparam int WRITERS = 3;
  localparam int WRITES = WRITERS * 127;
  localparam int BOUND = 100;
  bit outstanding [TAGS];
  held_t writer [$];
  int free_tag;
  int bank;
  int opened_free;
  longint base;
  longint last_write;

  $display("  head held on shared credits, drawing a reserved tag, after a miss on its tag bank");
  cfg_write(0, HEAD, quota_word(1, 0, 2048));
  cfg_wait();
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 1;

  // the fillers take every shared tag
  for (int i = 0; i < TAGS - 1; i++)
    send(i % FILLERS, FIRST_FILLER + i % FILLERS, 128);
  for (int i = 0; i < FILLERS; i++)
    wait_granted(FIRST_FILLER + i, 2000);
  foreach (held_q[i])
    outstanding[held_q[i].tag] = 1;
  free_tag = -1;
  foreach (outstanding[t])
    if (!outstanding[t])
      free_tag = t;
  bank = free_tag % 4;

  // Pick the writers in the free tag's bank and take them off the host's
  // list, so that the credit given back below comes from another read.
  for (int i = 0; i < held_q.size() && writer.size() < WRITERS; i++)
    if (held_q[i].tag % 4 == bank) begin
      writer.push_back(held_q[i]);
      held_q.delete(i);
      i--;
    end

  // leave 62 shared credits
  cfg_write(0, SILENT, quota_word(0, shared_free() - 62, 2048));
  cfg_wait();

  // One credit back keeps the pool live while the head misses its way to
  // the hold, and the window has closed at the end of the wait.
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));
  give_back(FIRST_FILLER, FIRST_FILLER + FILLERS - 1, 1, cycle);
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew 64 shared credits with %0d free", HEAD, shared_free()));

  // write the bank back at every edge
  base = cycle;
  for (int k = 0; k < WRITES; k++)
    schedule_cpl(writer[k / 127].tag, 1, 0, base + k);
  while (cpl_sched.size() > 0)
    @(posedge clk);
  last_write = last_cpl_cycle;
  opened_free = shared_free();
  expect_true(queued(HEAD) == 1,
              $sformatf("func %0d granted while its only free tag's bank %0d was written back", HEAD, bank));

  // the bank opens with the part covered
  while (queued(HEAD) > 0 && cycle - last_write < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of the last write-back of its tag's bank, with %0d shared credits and no shared tag free",
                        HEAD, BOUND, opened_free));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the last write-back of bank %0d, %0d shared credits free", HEAD,
             func_granted[HEAD] - last_write, bank, opened_free);

  // give everything back
  foreach (writer[i])
    schedule_cpl(writer[i].tag, model.t_bytes[writer[i].tag], 0, cycle + i);
  for (int i = 0; i < FILLERS; i++)
    host_hold[FIRST_FILLER + i] = 0;
  release_held();
  wait_idle(5000);
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Func 168 reserves 121 credits and no tag, and func 121 reserves one tag
// that it never uses. The first 4 KB read of func 168, within its
// reservation, takes a shared tag, func 120 leaves 32 shared credits, and
// 128-byte reads of funcs 160 to 167 within their own reservations take
// every other shared tag, so the one free tag is that of func 121. A second
// 4 KB read of func 168 then waits on a shared tag with a shared part of 7
// credits, misses at three releases of its own first read and takes the
// hold. Its part stays 64, because it never misses on credits. 1-byte
// completions then write the free tag's bank back at every edge, and among
// them the last completion of a filler read in that bank frees a shared tag
// there, with reserved credits only. The tag opens the tag pool, so the
// holder is replayed and misses on its bank. Once the writes stop it must be
// granted within BOUND cycles with 4 shared credits, although no shared
// credit has come back for the whole wait and the 32 free do not cover a
// part of 64. A miss on the bank says that both pools passed.
task automatic tag_holder_on_bank();
  localparam int FILLER = 120;
  localparam int SILENT = 121;
  localparam int FIRST_WRITER = 160;
  localparam int WRITER_FUNCS = 8;
  localparam int HEAD = 168;
  localparam int QUIET = 300;
  localparam int GAP = 60;
  localparam int HOLD_WAIT = 600;
  localparam int LEAD = 8;
  localparam int WRITERS = 2;
  localparam int WRITES = WRITERS * 127;

  // The holder is replayed again at once after each miss on its bank, and a
  // replay is granted 8 cycles after its launch.
  localparam int BOUND = 100;
  bit outstanding [TAGS];
  held_t own;
  held_t freed;
  held_t writer [$];
  int reads;
  int free_tag;
  int bank;
  int opened_free;
  longint base;
  longint last_write;

  $display("  head held on a shared tag with a small shared part, after a miss on its tag bank");
  for (int i = 0; i < WRITER_FUNCS; i++)
    cfg_write(0, FIRST_WRITER + i, quota_word(0, 128, 2048));
  cfg_write(0, HEAD, quota_word(0, 121, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[HEAD] = 1;
  for (int i = 0; i < WRITER_FUNCS; i++)
    host_hold[FIRST_WRITER + i] = 1;

  // func 168 takes a shared tag, func 120 leaves 32 shared credits
  send(1, HEAD, 4096);
  wait_granted(HEAD, 200);
  own = take_held(HEAD);
  leave_shared(FILLER, SILENT, 1, 32);

  // A read that finds no free tag at all fails on its bank with a wake at
  // once, which a hold replays whatever the pools hold. The fillers
  // therefore leave the tag of func 121 free.
  reads = TAGS - 1 - model.outstanding;
  for (int i = 0; i < reads; i++)
    send(i % WRITER_FUNCS, FIRST_WRITER + i % WRITER_FUNCS, 128);
  for (int i = 0; i < WRITER_FUNCS; i++)
    wait_granted(FIRST_WRITER + i, 2000);
  foreach (held_q[i])
    outstanding[held_q[i].tag] = 1;
  outstanding[own.tag] = 1;
  free_tag = -1;
  foreach (outstanding[t])
    if (!outstanding[t])
      free_tag = t;
  bank = free_tag % 4;

  // send the second read once the tag pool's window has closed
  wait_cycles(QUIET);
  send(2, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // each release of one reserved credit of its own gives it one replay
  for (int i = 0; i < 3; i++) begin
    wait_cycles(GAP);
    schedule_cpl(own.tag, 64, 0, cycle);
  end
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // pick a read to free and the writers in the free tag's bank
  freed.tag = -1;
  for (int i = 0; i < held_q.size() && writer.size() < WRITERS; i++)
    if (held_q[i].func >= FIRST_WRITER && held_q[i].func < FIRST_WRITER + WRITER_FUNCS && held_q[i].tag % 4 == bank) begin
      if (freed.tag < 0)
        freed = held_q[i];
      else
        writer.push_back(held_q[i]);
      held_q.delete(i);
      i--;
    end

  // write the bank back at every edge, and free a shared tag among the writes
  base = cycle;
  for (int k = 0; k < WRITES; k++)
    schedule_cpl(writer[k / 127].tag, 1, 0, base + k + (k < LEAD ? 0 : 1));
  schedule_cpl(freed.tag, freed.len, 0, base + LEAD);
  while (cpl_sched.size() > 0)
    @(posedge clk);
  last_write = last_cpl_cycle;
  opened_free = shared_free();
  expect_true(queued(HEAD) == 1,
              $sformatf("func %0d granted while bank %0d, which holds every free tag, was written back", HEAD, bank));

  // the bank opens with the shared part covered
  while (queued(HEAD) > 0 && cycle - last_write < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of the last write-back of bank %0d, with a shared tag and %0d shared credits free, below its held part of 64",
                        HEAD, BOUND, bank, opened_free));
  if (queued(HEAD) == 0)
    $display("    func %0d granted %0d cycles after the last write-back of bank %0d, %0d shared credits free", HEAD,
             func_granted[HEAD] - last_write, bank, opened_free);

  // give everything back
  foreach (writer[i])
    schedule_cpl(writer[i].tag, model.t_bytes[writer[i].tag], 0, cycle + i);
  schedule_cpl(own.tag, model.t_bytes[own.tag], 0, cycle + WRITERS);
  host_hold[FILLER] = 0;
  host_hold[HEAD] = 0;
  for (int i = 0; i < WRITER_FUNCS; i++)
    host_hold[FIRST_WRITER + i] = 0;
  release_held();
  wait_idle(5000);
  for (int i = 0; i < WRITER_FUNCS; i++)
    cfg_write(0, FIRST_WRITER + i, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Funcs 236 and 239 reserve 64 and 128 credits and no tags, and their 4 KB
// reads take the two shared tags, while func 120 leaves 63 shared credits. A
// second read of func 239 waits on a shared tag, misses at three releases of
// its own and takes the hold with a part of 64. Neither pool is live after
// that, so the holder is not replayed, and a one-credit read of func 121 on
// a reserved tag passes although it takes the held part. A bucket write to
// func 239 that keeps its values then turns the holder's record into a wake
// at once. A miss keeps the record, so the holder is replayed back to back
// and keeps its part at all times after its second miss. A second
// one-credit read of func 121 must then wait while func 239 holds, and both
// must be granted once a shared tag comes back. The ports do not show the
// edges of a held replay, so the case reads the part kept at all times
// rather than the part kept while one replay is in flight.
task automatic woken_holder_keeps_part();
  localparam int FILLER = 120;
  localparam int SILENT = 121;
  localparam int TAKER = 236;
  localparam int HEAD = 239;
  localparam int QUIET = 300;
  localparam int GAP = 60;
  localparam int HOLD_WAIT = 600;
  localparam int DRAW_LIMIT = 4000;

  // The wake lands in the write's admission slot, ahead of its response,
  // and two held replays of 8 cycles then make the part permanent.
  localparam int SETTLE = 40;
  localparam int BOUND = 100;
  held_t own;
  held_t taken;
  longint start;

  $display("  bucket write to the function of a head held on a shared tag, beside draws of its part");
  cfg_write(0, FILLER, quota_word(255, 0, 2048));
  cfg_write(0, SILENT, quota_word(TAGS - 257, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 64, 2048));
  cfg_write(0, HEAD, quota_word(0, 128, 2048));
  cfg_wait();
  host_hold[FILLER] = 1;
  host_hold[SILENT] = 1;
  host_hold[TAKER] = 1;
  host_hold[HEAD] = 1;

  // funcs 236 and 239 take the shared tags, func 120 leaves 63 shared credits
  send(0, TAKER, 4096);
  send(1, HEAD, 4096);
  wait_granted(TAKER, 200);
  wait_granted(HEAD, 200);
  taken = take_held(TAKER);
  own = take_held(HEAD);
  draw_shared(0, FILLER, shared_free() - 63, DRAW_LIMIT);

  // send the second read once the tag pool's window has closed
  wait_cycles(QUIET);
  send(1, HEAD, 4096);
  wait_cycles(40);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // each release of one reserved credit of its own gives it one replay
  for (int i = 0; i < 3; i++) begin
    wait_cycles(GAP);
    schedule_cpl(own.tag, 64, 0, cycle);
  end
  wait_cycles(HOLD_WAIT);
  expect_true(queued(HEAD) == 1, $sformatf("func %0d drew a shared tag with none free", HEAD));

  // the holder is not replayed, so a draw may take its part
  send(3, SILENT, 64);
  start = cycle;
  while (queued(SILENT) > 0 && cycle - start < BOUND)
    @(posedge clk);
  expect_true(queued(SILENT) == 0,
              $sformatf("func %0d not granted one shared credit of %0d free beside func %0d, held and not replayed",
                        SILENT, shared_free(), HEAD));

  // wake the holder with its own bucket values
  cfg_write(1, HEAD, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_cycles(SETTLE);

  // the same draw now meets a part kept at all times
  send(3, SILENT, 64);
  wait_cycles(BOUND);
  expect_true(queued(SILENT) == 1,
              $sformatf("func %0d drew one shared credit beside func %0d, leaving %0d free, below the held part of 64 that a bucket write should have made permanent by waking the holder",
                        SILENT, HEAD, shared_free()));

  // a freed shared tag grants the holder, and then the draw
  schedule_cpl(taken.tag, taken.len, 0, cycle);
  start = cycle;
  while (queued(HEAD) > 0 && cycle - start < BOUND)
    @(posedge clk);
  expect_true(queued(HEAD) == 0,
              $sformatf("held func %0d not granted within %0d cycles of a completion that freed a shared tag", HEAD, BOUND));
  while (queued(SILENT) > 0 && cycle - start < 2 * BOUND)
    @(posedge clk);
  expect_true(queued(SILENT) == 0,
              $sformatf("func %0d not granted within %0d cycles of a completion that freed a shared tag", SILENT, 2 * BOUND));
  if (queued(HEAD) == 0 && queued(SILENT) == 0)
    $display("    func %0d granted %0d cycles after the shared tag was freed, func %0d %0d cycles after it", HEAD,
             func_granted[HEAD] - start, SILENT, func_granted[SILENT] - func_granted[HEAD]);

  // give everything back
  schedule_cpl(own.tag, model.t_bytes[own.tag], 0, cycle);
  host_hold[FILLER] = 0;
  host_hold[SILENT] = 0;
  host_hold[TAKER] = 0;
  host_hold[HEAD] = 0;
  release_held();
  wait_idle(3000);
  cfg_write(0, FILLER, quota_word(0, 0, 2048));
  cfg_write(0, SILENT, quota_word(0, 0, 2048));
  cfg_write(0, TAKER, quota_word(0, 0, 2048));
  cfg_write(0, HEAD, quota_word(0, 0, 2048));
  cfg_wait();
endtask

// Eight ports cycle 256-byte reads over 16 functions each with the host at
// 2,000 cycles, so the shared credits run out and starved heads take holds in
// turn. Started 31 cycles after the first grant, the scanner wakes slot 82 in
// the cycle in which the hold pointer takes it, the case that replayed one
// head twice. Other starts pass that cycle by. The sign-off bench takes
// twelve runs at most, so this one runs from make hazard-run.
task automatic test_hazard();
  localparam int START = 31;
  localparam int LATENCY = 2000;
  localparam int RUN = 6000;

  start_run();
  first_grant();
  wait_cycles(START);
  $display("  256-byte reads over 16 functions a port, host at %0d cycles, for %0d cycles", LATENCY, RUN);
  host_latency = LATENCY;
  for (int p = 0; p < 8; p++)
    feed(p, p, 16, 8, 256, 256, 0);
  wait_cycles(RUN);

  // drain with the host back at 12 cycles
  $display("  draining");
  stop_feeds();
  host_latency = 12;
  wait_idle(40000);
endtask

// Ordering and back-to-back refill

task automatic test_order();
  longint burst_before;
  held_t h;

  start_run();
  first_grant();
  host_latency = 10;

  // back-to-back requests after idle take the refill once
  $display("  back-to-back burst after idle");
  cfg_write(1, 90, bucket_word(256, 128, 0));
  cfg_wait();
  wait_cycles(200);
  burst_before = func_bytes[90];
  for (int i = 0; i < 8; i++)
    send(0, 90, 2048);
  for (int i = 0; i < 4; i++)
    send(1, 90, 2048);
  wait_cycles(300);
  $display("  %0d bytes granted from an 8 KB burst", func_bytes[90] - burst_before);
  expect_true(func_bytes[90] - burst_before >= 8192, "burst not granted after idle");
  cfg_write(1, 90, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_granted(90, 2000);

  // small reads every cycle while a large read of the same function returns
  $display("  releases and grants of one function in the same cycles");
  cfg_write(0, 83, quota_word(0, 0, 80));
  cfg_wait();
  host_hold[83] = 1;
  send(0, 83, 4096);
  wait_granted(83, 200);
  h = held_q.pop_front();
  feed(1, 83, 1, 1, 64, 64, 0);
  feed(2, 83, 1, 1, 64, 64, 0);
  wait_cycles(100);
  expect_true(model.use_cred[83] == 80, $sformatf("func 83 holds %0d credits, expected 80", model.use_cred[83]));
  for (int k = 0; k < 16; k++)
    schedule_cpl(h.tag, 256, 0, cycle + k);
  wait_cycles(150);
  feed_on[1] = 0;
  feed_on[2] = 0;
  wait_cycles(50);
  expect_true(model.use_cred[83] == 80, $sformatf("func 83 holds %0d credits after its large read, expected 80", model.use_cred[83]));
  host_hold[83] = 0;
  release_held(83);
  wait_idle(5000);
  cfg_write(0, 83, quota_word(0, 0, 2048));
  cfg_wait();

  // a deferred head keeps later requests of its function behind it
  $display("  new request behind a deferred head on another port");
  cfg_write(0, 0, quota_word(0, 32, 32));
  cfg_wait();
  host_hold[0] = 1;
  watch_func = 0;
  watch_lens.delete();
  send(0, 0, 2048);
  wait_granted(0, 100);
  send(0, 0, 4096);
  wait_cycles(30);
  send(1, 0, 2048);
  wait_cycles(50);
  expect_true(queued(0) == 2, $sformatf("func 0 has %0d reads waiting before the completion, expected 2", queued(0)));
  h = held_q.pop_front();
  host_hold[0] = 0;
  schedule_cpl(h.tag, 2048, 0, cycle);
  wait_granted(0, 500);
  expect_true(watch_lens.size() == 3 && watch_lens[0] == 2048 && watch_lens[1] == 4096 && watch_lens[2] == 2048,
              $sformatf("func 0 granted %p, expected 2048, 4096, 2048", watch_lens));
  watch_func = -1;
  wait_idle(2000);

  // two requests of one function entering admission on consecutive edges
  $display("  two requests of one function on consecutive edges");
  cfg_write(0, 0, quota_word(0, 0, 64));
  cfg_wait();
  send(0, 0, 2048);
  send(1, 0, 4096);
  wait_granted(0, 500);
  wait_idle(2000);

  // a release landing around the refill stage of the next request
  $display("  release timed against the next request, offsets -3 to +3");
  for (int offset = -3; offset <= 3; offset++) begin
    longint base;
    host_hold[0] = 1;
    send(0, 0, 2048);
    wait_granted(0, 100);
    wait_cycles(20);
    h = held_q.pop_front();
    @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    base = cycle;
    schedule_cpl(h.tag, 2048, 0, base + 5 + offset);
    repeat (3) @(negedge clk);
    #(period_ns * clk_scale / 4.0);
    send(0, 0, 4096);
    wait_granted(0, 200);
    expect_true(func_accepted[0] == base + 4 && last_cpl_cycle == base + 5 + offset,
                $sformatf("offset %0d: request accepted at %0d, completion at %0d, planned %0d and %0d",
                          offset, func_accepted[0], last_cpl_cycle, base + 4, base + 5 + offset));
    $display("    offset %0d: granted %0d cycles after acceptance", offset, func_granted[0] - func_accepted[0] - 1);
    if (offset <= 1)
      expect_true(func_granted[0] - func_accepted[0] == 8,
                  $sformatf("offset %0d: 4 KB read granted after %0d cycles, expected 7", offset, func_granted[0] - func_accepted[0] - 1));
    host_hold[0] = 0;
    release_held(0);
    wait_idle(2000);
  end
  cfg_write(0, 0, quota_word(0, 0, 2048));
  cfg_wait();

  // mixed lengths of rate-limited functions on shared ports
  $display("  mixed lengths with deferral, four functions on eight ports");
  for (int f = 91; f < 95; f++)
    cfg_write(1, f, bucket_word(8192, 64, 0));
  cfg_wait();
  for (int p = 0; p < 8; p++)
    feed(p, 91 + p % 4, 2, 1, 1, 4096, 0);
  wait_cycles(3000);
  stop_feeds();
  for (int f = 91; f < 95; f++)
    cfg_write(1, f, bucket_word(16'hffff, 511, 0));
  cfg_wait();
  wait_idle(20000);

  // random traffic with split completions
  $display("  random traffic");
  host_split = 256;
  host_latency = 40;
  rsp_random = 1;
  for (int p = 0; p < 8; p++)
    feed(p, $urandom % 256, 37, 7, 1, 4096, 0);
  for (int i = 0; i < 40; i++) begin
    wait_cycles(100);
    cfg_read($urandom % 3, $urandom % 8);
  end
  stop_feeds();
  rsp_random = 0;
endtask
