// Top-level testbench of rtp_top

`timescale 1ns/1ps

module rtp_tb;

  import rtp_ref_pkg::*;

  // Clocks and resets

  logic clk;
  logic ref_clk;
  logic rst_n;
  logic ref_rst_n;
  real period_ns;
  real clk_scale;
  longint cycle;
  longint ref_edges;
  longint release_ref_edge;
  bit release_ref_seen;

  initial begin
    period_ns = 1.0;
    clk_scale = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    clk = 1'b0;
    forever begin
      #(period_ns * clk_scale / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ref_clk = 1'b0;
    forever begin
      #3.2;
      ref_clk = ~ref_clk;
    end
  end

  // DUT ports

  logic [7:0] req_valid;
  logic [111:0] req_data [8];
  wire [7:0] req_ready;
  logic cfg_req_valid;
  logic cfg_req_last;
  logic [63:0] cfg_req_data;
  wire cfg_req_ready;
  wire cfg_rsp_valid;
  wire cfg_rsp_last;
  wire [63:0] cfg_rsp_data;
  logic cfg_rsp_ready;
  logic cpl_valid;
  logic [47:0] cpl_hdr;
  wire cpl_ready;
  wire cpl_ret_valid;
  wire [49:0] cpl_ret_data;
  wire gnt_valid;
  wire [93:0] gnt_data;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rtp_top dut (
    .req0_valid(req_valid[0]), .req0_data(req_data[0]), .req0_ready(req_ready[0]),
    .req1_valid(req_valid[1]), .req1_data(req_data[1]), .req1_ready(req_ready[1]),
    .req2_valid(req_valid[2]), .req2_data(req_data[2]), .req2_ready(req_ready[2]),
    .req3_valid(req_valid[3]), .req3_data(req_data[3]), .req3_ready(req_ready[3]),
    .req4_valid(req_valid[4]), .req4_data(req_data[4]), .req4_ready(req_ready[4]),
    .req5_valid(req_valid[5]), .req5_data(req_data[5]), .req5_ready(req_ready[5]),
    .req6_valid(req_valid[6]), .req6_data(req_data[6]), .req6_ready(req_ready[6]),
    .req7_valid(req_valid[7]), .req7_data(req_data[7]), .req7_ready(req_ready[7]),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_last(cfg_req_last),
    .cfg_req_data(cfg_req_data),
    .cfg_req_ready(cfg_req_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_last(cfg_rsp_last),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_ready(cfg_rsp_ready),
    .clk(clk),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .ref_rst_n(ref_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cpl_valid(cpl_valid),
    .cpl_hdr(cpl_hdr),
    .cpl_ready(cpl_ready),
    .cpl_ret_valid(cpl_ret_valid),
    .cpl_ret_data(cpl_ret_data),
    .gnt_valid(gnt_valid),
    .gnt_data(gnt_data)
  );

  // Bench state

  rtp_ref_model model;
  string test_name;
  bit reset_acted;
  int reset_low_edges;
  longint rst_high_edge;
  bit init_done;
  longint init_done_cycle;
  bit req_open;
  longint last_cpl_cycle;
  bit finished;

  typedef struct {
    logic [47:0] hdr;
    longint due;
  } cpl_item_t;

  typedef struct {
    logic [63:0] data;
    logic last;
    int want;
  } cfg_beat_t;

  typedef struct {
    int tag;
    int func;
    int len;
  } held_t;

  // stimulus queues
  logic [111:0] port_q [8][$];
  bit req_taken [8];
  cpl_item_t cpl_sched [$];
  bit cpl_taken;
  cfg_beat_t cfg_beats [$];
  bit cfg_taken;
  bit rsp_random;
  int cfg_id;
  longint unsigned seq;

  // traffic feeders
  bit feed_on [8];
  int feed_period [8];
  int feed_min [8];
  int feed_max [8];
  int feed_funcs [8][$];
  int feed_next [8];

  // host side
  int host_latency;
  int host_split;
  bit host_hold [256];
  held_t held_q [$];
  int pre_reset_tags [$];

  // measurements
  longint grant_count;
  longint cpl_count;
  longint port_grants [8];
  longint func_bytes [256];
  longint func_accepted [256];
  longint func_granted [256];
  longint credit_count;
  bit large_watch;
  longint large_grants;
  longint large_wait_max;
  longint large_from;
  int watch_free [$];
  int watch_func;
  int watch_lens [$];
  longint watch_cycles [$];

  // configuration response checks
  logic last_rsp_valid;
  logic last_rsp_ready;
  logic last_rsp_last;
  logic [63:0] last_rsp_data;
  logic [63:0] cfg_pkt [$];
  int cfg_pkt_want;
  longint cfg_done_cycle;

  initial begin
    model = new();
    reset_acted = 0;
    reset_low_edges = 0;
    rst_high_edge = -1;
    init_done = 0;
    init_done_cycle = 0;
    req_open = 0;
    last_cpl_cycle = -100000;
    finished = 0;
    cycle = 0;
    ref_edges = 0;
    release_ref_edge = -1;
    release_ref_seen = 0;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = '0;
    cfg_req_valid = 1'b0;
    cfg_req_last = 1'b0;
    cfg_req_data = '0;
    cfg_rsp_ready = 1'b1;
    cpl_valid = 1'b0;
    cpl_hdr = '0;
    cpl_taken = 0;
    cfg_taken = 0;
    rsp_random = 0;
    cfg_id = 0;
    seq = 0;
    host_latency = 12;
    host_split = 0;
    grant_count = 0;
    cpl_count = 0;
    credit_count = 0;
    large_watch = 0;
    large_grants = 0;
    large_wait_max = 0;
    last_rsp_valid = 0;
    last_rsp_ready = 0;
    last_rsp_last = 0;
    last_rsp_data = '0;
    cfg_pkt_want = -1;
    cfg_done_cycle = -1;
    for (int p = 0; p < 8; p++) begin
      req_data[p] = '0;
      req_taken[p] = 0;
      feed_on[p] = 0;
      feed_period[p] = 0;
      feed_min[p] = 64;
      feed_max[p] = 64;
      feed_next[p] = 0;
      port_grants[p] = 0;
    end
    for (int f = 0; f < 256; f++) begin
      host_hold[f] = 0;
      func_bytes[f] = 0;
      func_accepted[f] = 0;
      func_granted[f] = 0;
    end
    watch_func = -1;
  end

  // Ticks, none while ref_rst_n is low

  always @(posedge ref_clk) begin
    ref_edges <= ref_edges + 1;
    if (ref_edges % 8 == 7 && ref_rst_n === 1'b1)
      model.tick();
  end

  // Number the first ref_clk edge that sees rst_n high
  always @(posedge ref_clk) begin
    if (rst_n !== 1'b1) begin
      release_ref_seen <= 0;
    end else if (!release_ref_seen) begin
      release_ref_seen <= 1;
      release_ref_edge <= ref_edges + 1;
    end
  end

  // Monitor

  function automatic void host_grant(int tag, int func, int len);
    held_t h;
    int left;
    int piece;
    longint due;
    h.tag = tag;
    h.func = func;
    h.len = len;
    if (host_hold[func]) begin
      held_q.push_back(h);
      return;
    end
    left = len;
    due = cycle + host_latency;
    while (left > 0) begin
      piece = (host_split == 0 || left < host_split) ? left : host_split;
      schedule_cpl(tag, piece, 0, due);
      left -= piece;
      due++;
    end
  endfunction

  function automatic void schedule_cpl(int tag, int bytes, int status, longint due);
    cpl_item_t item;
    int at;
    item.hdr = '0;
    item.hdr[9:0] = tag[9:0];
    item.hdr[22:10] = bytes[12:0];
    item.hdr[25:23] = status[2:0];
    item.hdr[47:26] = 22'($urandom);
    item.due = due;
    at = cpl_sched.size();
    while (at > 0 && cpl_sched[at - 1].due > due)
      at--;
    cpl_sched.insert(at, item);
  endfunction

  function automatic void check_known();
    if ($isunknown({req_ready, cfg_req_ready, cfg_rsp_valid, cpl_ready, cpl_ret_valid, gnt_valid}))
      model.fail($sformatf("control output unknown: req_ready %b cfg_req_ready %b cfg_rsp_valid %b cpl_ready %b cpl_ret_valid %b gnt_valid %b",
                           req_ready, cfg_req_ready, cfg_rsp_valid, cpl_ready, cpl_ret_valid, gnt_valid));
    if (gnt_valid === 1'b1 && $isunknown(gnt_data))
      model.fail($sformatf("grant data unknown: %h", gnt_data));
    if (cpl_ret_valid === 1'b1 && $isunknown(cpl_ret_data))
      model.fail($sformatf("completion return data unknown: %h", cpl_ret_data));
    if (cfg_rsp_valid === 1'b1 && $isunknown({cfg_rsp_last, cfg_rsp_data}))
      model.fail($sformatf("configuration response unknown: %b %h", cfg_rsp_last, cfg_rsp_data));
  endfunction

  always @(posedge clk) begin
    model.advance(cycle);

    // reset and initialization
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      if (reset_low_edges >= 8)
        reset_acted = 1;
      rst_high_edge = -1;
      init_done = 0;
      req_open = 0;
    end else begin
      reset_low_edges = 0;
      if (rst_high_edge < 0)
        rst_high_edge = cycle;
    end
    if (reset_acted)
      check_known();
    if (reset_acted && rst_n === 1'b0) begin
      if (req_ready !== 8'h0 || cfg_req_ready !== 1'b0 || cpl_ready !== 1'b0)
        model.fail($sformatf("port ready while rst_n is low: req_ready %b cfg %b cpl %b", req_ready, cfg_req_ready, cpl_ready));
      if (gnt_valid !== 1'b0 || cpl_ret_valid !== 1'b0 || cfg_rsp_valid !== 1'b0)
        model.fail($sformatf("output valid while rst_n is low: gnt_valid %b cpl_ret_valid %b cfg_rsp_valid %b",
                             gnt_valid, cpl_ret_valid, cfg_rsp_valid));
    end
    if (reset_acted && rst_n === 1'b1) begin
      if (!init_done && cpl_ready === 1'b1) begin
        init_done = 1;
        init_done_cycle = cycle;
        $display("  cpl_ready up %0d cycles after rst_n", cycle - rst_high_edge);
        if (cycle - rst_high_edge < 128 || cycle - rst_high_edge > 137)
          model.fail($sformatf("cpl_ready rose %0d cycles after rst_n, outside 128 to 136", cycle - rst_high_edge));
      end else if (init_done && cpl_ready !== 1'b1) begin
        model.fail("cpl_ready fell after initialization");
      end
      if (!init_done && cfg_req_ready === 1'b1)
        model.fail("cfg_req_ready high during initialization");
      if (!req_open && req_ready !== 8'h0) begin
        req_open = 1;
        $display("  request ports ready at cycle %0d", cycle);
        if (!init_done || cycle - init_done_cycle < DRAIN_CYCLES - 2 || cycle - last_cpl_cycle < DRAIN_CYCLES - 2)
          model.fail($sformatf("request port ready %0d cycles after the last completion", cycle - last_cpl_cycle));
      end
    end

    // requests; a transfer during reset was flagged above and is not modelled
    for (int p = 0; p < 8; p++)
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        req_taken[p] = 1;
        if (rst_n === 1'b1) begin
          model.request(p, req_data[p], cycle);
          func_accepted[req_data[p][111:104]] = cycle;
        end
      end

    // grants
    if (gnt_valid === 1'b1 && reset_acted && rst_n === 1'b1) begin
      if (!model.first_grant_seen) begin
        if (cycle - last_cpl_cycle < DRAIN_CYCLES)
          model.fail($sformatf("first grant after rst_n only %0d cycles after the last completion", cycle - last_cpl_cycle));
        if (cycle - rst_high_edge < DRAIN_CYCLES)
          model.fail($sformatf("first grant only %0d cycles after rst_n", cycle - rst_high_edge));
        $display("  first grant at cycle %0d", cycle);
      end
      if (model.pending.exists(gnt_data[80:17])) begin
        port_grants[model.pending[gnt_data[80:17]].port]++;
        func_bytes[gnt_data[16:9]] += gnt_data[93:81];
        if (large_watch && gnt_data[93:81] == 4096) begin
          large_grants++;

          // count from the later of acceptance and the function's previous grant
          large_from = model.pending[gnt_data[80:17]].accepted + 1;
          if (func_granted[gnt_data[16:9]] > large_from)
            large_from = func_granted[gnt_data[16:9]];
          if (cycle - large_from > large_wait_max)
            large_wait_max = cycle - large_from;
        end
      end
      credit_count += (gnt_data[93:81] + 63) / 64;
      func_granted[gnt_data[16:9]] = cycle;
      if (gnt_data[16:9] == watch_func) begin
        watch_lens.push_back(gnt_data[93:81]);
        watch_cycles.push_back(cycle);
        watch_free.push_back(model.shared_cred_capacity() - model.shared_cred_held);
      end
      model.grant(gnt_data, cycle);
      grant_count++;
      host_grant(gnt_data[8:0], gnt_data[16:9], gnt_data[93:81]);
    end

    // completions
    if (cpl_valid && cpl_ready === 1'b1) begin
      cpl_taken = 1;
      last_cpl_cycle = cycle;
      cpl_count++;
      if (rst_n === 1'b1)
        model.completion(cpl_hdr, cycle);
    end
    if (reset_acted && rst_n === 1'b1)
      model.check_return(cpl_ret_valid, cpl_ret_data, cycle);

    // configuration requests
    if (rst_n !== 1'b1)
      cfg_pkt.delete();
    if (cfg_req_valid && cfg_req_ready === 1'b1) begin
      cfg_taken = 1;
      if (rst_n === 1'b1) begin
        cfg_pkt.push_back(cfg_req_data);
        if (cfg_req_last) begin
          model.cfg_request(cfg_pkt[0], cfg_pkt.size() > 1 ? cfg_pkt[1] : 64'h0, cfg_pkt.size(), cfg_pkt_want, cycle);
          cfg_pkt.delete();
          cfg_done_cycle = cycle;
        end
      end
    end

    // configuration responses hold until taken
    if (reset_acted && rst_n === 1'b1 && last_rsp_valid === 1'b1 && last_rsp_ready !== 1'b1)
      if (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== last_rsp_data || cfg_rsp_last !== last_rsp_last)
        model.fail("configuration response changed before it was taken");
    if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready && rst_n === 1'b1)
      model.cfg_response(cfg_rsp_data, cfg_rsp_last, cycle);
    last_rsp_valid = cfg_rsp_valid;
    last_rsp_ready = cfg_rsp_ready;
    last_rsp_last = cfg_rsp_last;
    last_rsp_data = cfg_rsp_data;

    if (model.errors >= model.max_errors && !finished)
      finish_run();
    cycle++;
  end

  // Drivers

  function automatic logic [111:0] make_request(int port, int func, int len);
    logic [63:0] addr;
    logic [111:0] data;
    addr = {8'(port), 8'(func), 16'($urandom), 32'(seq)};
    seq++;
    data = {8'(func), 11'($urandom), addr, 13'(len), 16'($urandom)};
    return data;
  endfunction

  function automatic int pick_len(int port);
    int span;
    if (feed_min[port] >= feed_max[port])
      return feed_min[port];
    span = feed_max[port] - feed_min[port] + 1;
    return feed_min[port] + int'($urandom % span);
  endfunction

  always @(negedge clk) begin
    int func;

    // feed traffic
    for (int p = 0; p < 8; p++)
      if (feed_on[p] && feed_funcs[p].size() > 0) begin
        if ((feed_period[p] == 0 && port_q[p].size() < 2) || (feed_period[p] > 0 && cycle % feed_period[p] == 0)) begin
          func = feed_funcs[p][feed_next[p] % feed_funcs[p].size()];
          feed_next[p]++;
          port_q[p].push_back(make_request(p, func, pick_len(p)));
        end
      end

    // request ports
    for (int p = 0; p < 8; p++)
      if (req_taken[p] || !req_valid[p]) begin
        req_taken[p] = 0;
        if (port_q[p].size() > 0) begin
          req_valid[p] <= 1'b1;
          req_data[p] <= port_q[p].pop_front();
        end else begin
          req_valid[p] <= 1'b0;
        end
      end

    // completion port
    if (cpl_taken || !cpl_valid) begin
      cpl_taken = 0;
      if (cpl_sched.size() > 0 && cpl_sched[0].due <= cycle) begin
        cpl_valid <= 1'b1;
        cpl_hdr <= cpl_sched.pop_front().hdr;
      end else begin
        cpl_valid <= 1'b0;
      end
    end

    // configuration port
    if (cfg_taken || !cfg_req_valid) begin
      cfg_taken = 0;
      if (cfg_beats.size() > 0) begin
        cfg_req_valid <= 1'b1;
        cfg_req_data <= cfg_beats[0].data;
        cfg_req_last <= cfg_beats[0].last;
        cfg_pkt_want = cfg_beats[0].want;
        void'(cfg_beats.pop_front());
      end else begin
        cfg_req_valid <= 1'b0;
      end
    end
    cfg_rsp_ready <= rsp_random ? 1'($urandom) : 1'b1;
  end

  // Stimulus tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(int port, int func, int len);
    port_q[port].push_back(make_request(port, func, len));
  endfunction

  function automatic void feed(int port, int first_func, int func_count, int func_step, int min_len, int max_len, int period);
    feed_funcs[port].delete();
    for (int i = 0; i < func_count; i++)
      feed_funcs[port].push_back((first_func + i * func_step) % 256);
    feed_min[port] = min_len;
    feed_max[port] = max_len;
    feed_period[port] = period;
    feed_next[port] = 0;
    feed_on[port] = 1;
  endfunction

  function automatic void stop_feeds();
    for (int p = 0; p < 8; p++)
      feed_on[p] = 0;
  endfunction

  function automatic logic [63:0] cfg_header(int opcode, int table_id, int index);
    cfg_id++;
    return {4'(opcode), 4'(table_id), 8'h0, 16'(cfg_id), 16'h0, 16'(index)};
  endfunction

  function automatic void cfg_push(logic [63:0] data, logic last, int want);
    cfg_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.want = want;
    cfg_beats.push_back(beat);
  endfunction

  function automatic void cfg_write(int table_id, int index, logic [63:0] data, int want = 0);
    cfg_push(cfg_header(2, table_id, index), 1'b0, want);
    cfg_push(data, 1'b1, want);
  endfunction

  function automatic void cfg_read(int table_id, int index);
    cfg_push(cfg_header(1, table_id, index), 1'b1, 0);
  endfunction

  // Send a packet of any shape; want is the status that the test expects
  function automatic void cfg_raw(logic [63:0] hdr, logic [63:0] data, int beats, int want);
    for (int i = 0; i < beats; i++)
      cfg_push(i == 0 ? hdr : data, i == beats - 1, want);
  endfunction

  function automatic logic [63:0] quota_word(int tags, int credits, int shared_cap);
    return {32'h0, 12'(shared_cap), 12'(credits), 8'(tags)};
  endfunction

  function automatic logic [63:0] bucket_word(int rate, int burst_units, bit borrow);
    return {38'h0, borrow, 9'(burst_units), 16'(rate)};
  endfunction

  task automatic cfg_wait(int limit = 20000);
    int waited;
    waited = 0;
    while ((cfg_beats.size() > 0 || cfg_req_valid || model.cfg_q.size() > 0 || model.rsp_data_due) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail("configuration responses did not arrive");
    @(posedge clk);
  endtask

  // Complete every held read
  function automatic void release_held(int func = -1);
    held_t h;
    held_t keep [$];
    int left;
    int piece;
    longint due;
    due = cycle + 1;
    while (held_q.size() > 0) begin
      h = held_q.pop_front();
      if (func >= 0 && h.func != func) begin
        keep.push_back(h);
        continue;
      end
      left = h.len;
      while (left > 0) begin
        piece = (host_split == 0 || left < host_split) ? left : host_split;
        schedule_cpl(h.tag, piece, 0, due);
        left -= piece;
        due++;
      end
    end
    held_q = keep;
  endfunction

  function automatic void hold_all(bit hold);
    for (int f = 0; f < 256; f++)
      host_hold[f] = hold;
  endfunction

  function automatic int queued(int func);
    int count;
    count = model.pending_func[func];
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < port_q[p].size(); i++)
        if (port_q[p][i][111:104] == func)
          count++;
    for (int p = 0; p < 8; p++)
      if (req_valid[p] && !req_taken[p] && req_data[p][111:104] == func)
        count++;
    return count;
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < 8; p++)
      if (port_q[p].size() > 0 || req_valid[p])
        return 0;
    return cpl_sched.size() == 0 && !cpl_valid && held_q.size() == 0 && model.idle() && cfg_beats.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("traffic did not drain within %0d cycles: %0d pending, %0d outstanding, %0d held, %0d scheduled",
                           limit, model.pending.num(), model.outstanding, held_q.size(), cpl_sched.size()));
    wait_cycles(2 * AMBIGUOUS_CYCLES);
  endtask

  // Wait until every request is granted, with held reads left outstanding
  task automatic wait_idle_held(int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < limit) begin
      @(posedge clk);
      waited++;
      busy = model.pending.num() != 0 || cpl_sched.size() != 0 || cpl_valid || model.release_q.size() != 0;
      for (int p = 0; p < 8; p++)
        if (port_q[p].size() > 0 || req_valid[p])
          busy = 1;
    end
    if (waited >= limit)
      model.fail($sformatf("requests still waiting after %0d cycles", limit));
    wait_cycles(2 * AMBIGUOUS_CYCLES);
  endtask

  task automatic wait_granted(int func, int limit);
    int waited;
    waited = 0;
    while (queued(func) > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model.fail($sformatf("func %0d still has %0d requests waiting after %0d cycles", func, queued(func), limit));
  endtask

  // Reset sequences

  task automatic start_run();
    int waited;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    wait_cycles(8);
    #(period_ns * clk_scale / 4.0);
    ref_rst_n = 1'b1;
    wait_cycles(4);
    #(period_ns * clk_scale / 4.0);
    rst_n = 1'b1;
    model.reset_core(cycle);
    waited = 0;
    while (cfg_req_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      model.fail("configuration port never became ready after rst_n");
  endtask

  // Send one request and wait out the drain interval
  task automatic first_grant();
    send(0, 255, 64);
    wait_granted(255, DRAIN_CYCLES + 2000);
    wait_idle(1000);
  endtask

  // With on_grant, rst_n falls in a cycle in which gnt_valid is high, which
  // must then drop at once. With ref_phase, rst_n rises half a ref_clk period
  // before a ref_clk edge whose number modulo 8 is ref_phase.
  task automatic pulse_core_reset(int low_cycles, bit on_grant = 0, int ref_phase = -1);
    int waited;
    @(negedge clk);
    waited = 0;
    while (on_grant && gnt_valid !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 1000)
      model.fail("no grant in flight to cut off with rst_n");
    #(period_ns * clk_scale / 4.0);
    rst_n = 1'b0;
    model.reset_core(cycle);
    $display("  rst_n asserted before edge %0d", cycle);
    wait_cycles(low_cycles);
    if (ref_phase < 0) begin
      @(negedge clk);
      #(period_ns * clk_scale / 4.0);
    end else begin
      @(negedge ref_clk);
      while ((ref_edges + 1) % 8 != ref_phase)
        @(negedge ref_clk);
    end
    rst_n = 1'b1;
    model.reset_core(cycle);
    $display("  rst_n released before edge %0d", cycle);
  endtask

  // Measurements

  task automatic measure(int cycles_long, output real grant_rate, output real cpl_rate);
    longint grants_before;
    longint cpls_before;
    grants_before = grant_count;
    cpls_before = cpl_count;
    wait_cycles(cycles_long);
    grant_rate = real'(grant_count - grants_before) / real'(cycles_long);
    cpl_rate = real'(cpl_count - cpls_before) / real'(cycles_long);
  endtask

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      model.fail(message);
  endfunction

  // Tests

  `include "rtp_tb_tests.svh"

  // Run control

  task automatic finish_run();
    finished = 1;
    $display("  %0d grants, %0d completions, %0d configuration responses, %0d errors",
             model.grants, model.completions, model.responses, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic final_checks();
    stop_feeds();
    hold_all(0);
    release_held();
    wait_idle(40000);
    model.final_check();

    // pool and counters must be back to their quiet values
    cfg_read(3, 1);
    cfg_read(4, 0);
    cfg_read(4, 1);
    cfg_read(4, 2);
    cfg_wait();
  endtask

  real watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 400000.0;
    if (test_name == "slowclk")
      watchdog_ns = 1200000.0;
    #1;
    $display("rtp_tb: test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "slowhost": test_slowhost();
      "reset": test_reset();
      "config": test_config();
      "errors": test_errors();
      "defer": test_defer();
      "borrow": test_borrow();
      "slowclk": test_slowclk();
      "tags": test_tags();
      "shared": test_shared();
      "order": test_order();
      "hazard": test_hazard();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    if (!finished) begin
      final_checks();
      finish_run();
    end
  end

  initial begin
    #1;
    #(watchdog_ns * period_ns);
    model.fail($sformatf("watchdog expired at cycle %0d: %0d pending, %0d outstanding, %0d held, %0d scheduled, req_valid %b req_ready %b",
                         cycle, model.pending.num(), model.outstanding, held_q.size(), cpl_sched.size(), req_valid, req_ready));
    finish_run();
  end

endmodule
