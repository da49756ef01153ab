// Deferred store, function lists, wake records and replay

module rtp_defer
  import rtp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 init_active,
  input  logic [6:0]           init_row,

  // slot reservation for the arbiter's choice
  input  logic                 sel_valid,
  input  logic [2:0]           sel_port,
  output logic [NPORT-1:0]     port_slot_free,
  output logic [6:0]           new_slot,

  // list state of the function in A0
  input  logic [7:0]           probe_func,
  output logic                 probe_busy,

  // replay stream
  output logic                 rp_want,
  input  logic                 rp_launch,
  output logic [7:0]           rp_func,
  output logic [6:0]           rp_slot,
  output logic                 rp_epoch,
  output logic                 rp_spec,
  output logic [REQ_W-1:0]     rp_req,

  // outcome of the request decided one cycle earlier
  input  logic                 oc_valid,
  input  logic                 oc_replay,
  input  logic                 oc_epoch,
  input  logic                 oc_spec,
  input  logic [7:0]           oc_func,
  input  logic [6:0]           oc_slot,
  input  logic                 oc_grant,
  input  logic [REQ_W-1:0]     oc_req,
  input  logic [2:0]           oc_wake,
  input  logic [6:0]           oc_count,
  input  logic [16:0]          oc_shortfall,
  input  logic [15:0]          oc_rate,
  input  logic [12:0]          oc_stamp,
  input  logic                 oc_borrow,

  // configuration write to a function
  input  logic                 cw_valid,
  input  logic [7:0]           cw_func,

  // pools and time for the wake checks
  input  logic [19:0]          pool,
  input  logic [12:0]          tick_now,
  input  logic                 rel_valid,
  input  logic [7:0]           rel_func,
  input  logic [6:0]           rel_credits,
  input  logic                 rel_shared_credit,
  input  logic                 rel_shared_tag,
  input  logic [11:0]          sc_free,
  input  logic [9:0]           st_free,

  // shared draws held for one list
  output logic                 blk_credit,
  output logic [7:0]           blk_credit_func,
  output logic [6:0]           blk_credit_amount,
  output logic                 blk_tag,
  output logic [7:0]           blk_tag_func,
  output logic                 blk_borrow,
  output logic [7:0]           blk_borrow_func
);

  localparam int NSLOT = DEFER_SLOTS;
  localparam logic [2:0] WAKE_NOW = 3'd0;
  localparam logic [2:0] WAKE_OWN = 3'd1;
  localparam logic [2:0] WAKE_TICK = 3'd2;
  localparam logic [2:0] WAKE_CREDIT = 3'd3;
  localparam logic [2:0] WAKE_TAG = 3'd4;
  localparam int BUDGET = 16;
  localparam int MISS_HOLD = 3;
  localparam int MAX_PART = 64;
  localparam int POOL_WINDOW = 255;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // slot reservation

  logic [NSLOT-1:0] slot_free;
  logic [NPORT-1:0] free_one;
  logic [NPORT-1:0] free_two;
  logic [3:0]       sel_index;
  logic             sel_found;
  logic             slot_release;

  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      logic [4:0] count;
      count = '0;
      for (int i = 0; i < SLOTS_PER_PORT; i++) begin
        count = count + 5'(slot_free[p * SLOTS_PER_PORT + i]);
      end
      free_one[p] = (count != '0);
      free_two[p] = (count > 5'd1);
    end
  end

  // The choice registered at the coming edge takes its slot one edge later, so
  // a port chosen in the cycle before needs a second free slot.
  always_comb begin
    for (int p = 0; p < NPORT; p++) begin
      port_slot_free[p] = (sel_valid && (sel_port == 3'(p))) ? free_two[p] : free_one[p];
    end
  end

  always_comb begin
    sel_index = '0;
    sel_found = 1'b0;
    for (int i = SLOTS_PER_PORT - 1; i >= 0; i--) begin
      if (slot_free[{sel_port, 4'(i)}]) begin
        sel_index = 4'(i);
        sel_found = 1'b1;
      end
    end
  end

  assign slot_release = oc_valid && oc_grant;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_free <= '1;
      new_slot <= '0;
    end else begin
      if (sel_valid) begin
        new_slot <= {sel_port, sel_index};
      end
      for (int s = 0; s < NSLOT; s++) begin
        if (sel_valid && sel_found && ({sel_port, sel_index} == 7'(s))) begin
          slot_free[s] <= 1'b0;
        end else if (slot_release && (oc_slot == 7'(s))) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // lists: next pointers and function per slot, head, tail and flag per function

  logic [NSLOT-1:0][6:0]  next_slot;
  logic [NSLOT-1:0]       next_valid;
  logic [NSLOT-1:0][7:0]  slot_func;
  logic [NFUNC-1:0][6:0]  head;
  logic [NFUNC-1:0][6:0]  tail;
  logic [NFUNC-1:0]       nonempty;

  assign probe_busy = nonempty[probe_func];

  // outcome lookups, the configuration wake uses the port when no request ends
  logic [7:0] look_func;
  logic [6:0] look_head;
  logic [6:0] look_tail;
  logic       look_nonempty;
  logic [6:0] oc_next;
  logic       oc_next_valid;

  assign look_func = oc_valid ? oc_func : cw_func;
  assign look_head = head[look_func];
  assign look_tail = tail[look_func];
  assign look_nonempty = nonempty[look_func];
  assign oc_next = next_slot[oc_slot];
  assign oc_next_valid = next_valid[oc_slot];

  // list operations of the outcome
  logic enqueue;
  logic dequeue;
  logic replay_fail;

  assign enqueue = oc_valid && !oc_grant && !oc_replay;
  assign dequeue = oc_valid && oc_grant && oc_replay;
  assign replay_fail = oc_valid && !oc_grant && oc_replay;

  // Each entry loads a shared value when its gate opens, so the tables carry
  // no multiplexer per flip-flop. Reset opens every gate with a zero value.
  logic [6:0] link_next_d;
  logic [7:0] link_func_d;

  assign link_next_d = rst_q ? '0 : oc_slot;
  assign link_func_d = rst_q ? '0 : oc_func;

  // per-slot link entries
  for (genvar s = 0; s < NSLOT; s++) begin : g_link
    logic link_clk;
    logic func_clk;
    logic is_new;
    logic is_tail;
    logic [6:0] next_q;
    logic       valid_q;
    logic [7:0] func_q;

    assign is_new = enqueue && (oc_slot == 7'(s));
    assign is_tail = enqueue && look_nonempty && (look_tail == 7'(s));

    rtp_clock_gate u_link_gate (
      .clk     (clk),
      .en      (rst_q || is_new || is_tail),
      .test_en (test_en),
      .gclk    (link_clk)
    );

    rtp_clock_gate u_func_gate (
      .clk     (clk),
      .en      (rst_q || is_new),
      .test_en (test_en),
      .gclk    (func_clk)
    );

    always_ff @(posedge link_clk) begin
      next_q <= link_next_d;
      valid_q <= !rst_q && is_tail;
    end

    always_ff @(posedge func_clk) begin
      func_q <= link_func_d;
    end

    assign next_slot[s] = next_q;
    assign next_valid[s] = valid_q;
    assign slot_func[s] = func_q;
  end

  // next list state of the outcome's function
  logic [6:0] list_head_d;
  logic [6:0] list_tail_d;
  logic       list_nonempty_d;

  always_comb begin
    if (rst_q) begin
      list_head_d = '0;
      list_tail_d = '0;
      list_nonempty_d = 1'b0;
    end else if (enqueue) begin
      list_head_d = look_nonempty ? look_head : oc_slot;
      list_tail_d = oc_slot;
      list_nonempty_d = 1'b1;
    end else begin
      list_head_d = oc_next_valid ? oc_next : look_head;
      list_tail_d = look_tail;
      list_nonempty_d = oc_next_valid;
    end
  end

  // per-function list entries
  for (genvar f = 0; f < NFUNC; f++) begin : g_list
    logic gclk;
    logic [6:0] head_q;
    logic [6:0] tail_q;
    logic       nonempty_q;

    rtp_clock_gate u_gate (
      .clk     (clk),
      .en      (rst_q || ((enqueue || dequeue) && (oc_func == 8'(f)))),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      head_q <= list_head_d;
      tail_q <= list_tail_d;
      nonempty_q <= list_nonempty_d;
    end

    assign head[f] = head_q;
    assign tail[f] = tail_q;
    assign nonempty[f] = nonempty_q;
  end

  // deferred requests, slot s at row s of the pair

  logic [127:0] store_wdata;
  logic         store_we;
  logic [6:0]   store_waddr;
  logic [63:0]  store_rdata0;
  logic [63:0]  store_rdata1;
  logic [6:0]   stream_slot;
  logic [6:0]   launch_slot;
  logic         launch_spec;
  logic         stream_launch;

  assign store_we = init_active || enqueue;
  assign store_waddr = init_active ? init_row : oc_slot;
  assign store_wdata = init_active ? '0 : {13'd0, oc_slot[6:4], oc_req};

  rtp_sram_2p u_defer0 (
    .clk     (clk),
    .rd_en   (rp_launch),
    .rd_addr (launch_slot),
    .rd_data (store_rdata0),
    .wr_en   (store_we),
    .wr_addr (store_waddr),
    .wr_data (store_wdata[63:0]),
    .wr_mask ('1)
  );

  rtp_sram_2p u_defer1 (
    .clk     (clk),
    .rd_en   (rp_launch),
    .rd_addr (launch_slot),
    .rd_data (store_rdata1),
    .wr_en   (store_we),
    .wr_addr (store_waddr),
    .wr_data (store_wdata[127:64]),
    .wr_mask ('1)
  );

  assign rp_req = {store_rdata1[REQ_W-65:0], store_rdata0};

  // Speculative replays: a head alone, one register, one replay in flight a slot
  logic             spec_valid;
  logic [6:0]       spec_slot;
  logic [7:0]       spec_func;
  logic             spec_turn;
  logic [NSLOT-1:0] spec_busy;
  logic             spec_free;
  logic             spec_load;
  logic [6:0]       spec_load_slot;
  logic             spec_outcome;
  logic             spec_soft;
  logic [NSLOT-1:0] wait_miss_full;

  // A speculative replay that misses on a shared pool, its tag bank or its
  // order keeps its record. Any other failure waits under a new record.
  assign spec_outcome = oc_valid && oc_replay && oc_spec;
  assign spec_soft = spec_outcome && !oc_grant && ((oc_wake == WAKE_CREDIT) || (oc_wake == WAKE_TAG) || (oc_wake == WAKE_NOW));

  // replay stream state
  logic       stream_active;
  logic [7:0] stream_func;
  logic       stream_has;
  logic [6:0] stream_last;
  logic       stream_epoch;
  logic [4:0] stream_budget;
  logic [3:0] stream_inflight;
  logic [3:0] inflight_next;
  logic [6:0] walk_slot;
  logic [6:0] walk_next;
  logic       walk_next_valid;
  logic       stream_outcome;
  logic       stream_kill;
  logic       stream_end;
  logic       stream_end_yield;

  assign stream_outcome = stream_active && oc_valid && oc_replay && !oc_spec && (oc_func == stream_func) && (oc_epoch == stream_epoch);
  assign stream_kill = stream_outcome && !oc_grant;
  logic stream_want;

  assign stream_want = stream_active && stream_has && (stream_budget != '0) && !stream_kill;
  assign rp_want = stream_want || spec_valid;

  // follow the next pointer of the entry to launch, or of the last one launched
  assign walk_slot = stream_has ? stream_slot : stream_last;
  assign walk_next = next_slot[walk_slot];
  assign walk_next_valid = next_valid[walk_slot];

  assign inflight_next = stream_inflight + 4'(stream_launch) - 4'(stream_outcome);

  // A stream ends on a failure, when its list empties, or when it has used its
  // budget and every launched entry was granted. The last case leaves the list
  // waiting with an immediate wake, so other woken lists get their turn.
  assign stream_end_yield = stream_outcome && oc_grant && oc_next_valid && (stream_budget == '0) && (inflight_next == '0);
  assign stream_end = stream_kill || (stream_outcome && oc_grant && !oc_next_valid) || stream_end_yield;

  // wake records, pushed at the outcome and written after the wake-tick divider
  localparam int DIV_STAGES = 12;
  localparam int DIV_STEPS = 1;

  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [7:0]  func;
    logic [2:0]  kind;
    logic [6:0]  count;
    logic        borrow;
    logic [12:0] stamp;
    logic [12:0] bytes;
    logic        over;
    logic [15:0] divisor;
    logic [16:0] rem;
    logic [11:0] work;
    logic        released;
  } record_t;

  // Apply a release of the function to an own-credit count in flight.
  function automatic logic [6:0] count_after_release(logic [6:0] count, logic [2:0] kind, logic [7:0] func,
                                                     logic valid, logic [7:0] released_func,
                                                     logic [6:0] released);
    logic [6:0] result;
    result = count;
    if (valid && (kind == WAKE_OWN) && (released_func == func)) begin
      result = (count > released) ? (count - released) : '0;
    end
    return result;
  endfunction

  // A release of the function's own credits or tag can raise the reserved
  // part of a head that waits on a shared pool.
  function automatic logic release_opens(logic [7:0] func, logic valid, logic [7:0] released_func);
    return valid && (released_func == func);
  endfunction

  // One step of restoring division a stage. The numerator bits still to come sit at
  // the top of work and the quotient bits enter at the bottom.
  function automatic record_t divide_steps(record_t r);
    record_t result;
    logic [17:0] trial;
    result = r;
    for (int i = 0; i < DIV_STEPS; i++) begin
      trial = {result.rem, result.work[11]};
      if (trial >= 18'(result.divisor)) begin
        result.rem = 17'(trial - 18'(result.divisor));
        result.work = {result.work[10:0], 1'b1};
      end else begin
        result.rem = trial[16:0];
        result.work = {result.work[10:0], 1'b0};
      end
    end
    return result;
  endfunction

  // The head waits ceil(shortfall / rate) ticks, capped at 4096.
  record_t     push;
  logic [17:0] push_numer;

  always_comb begin
    push = '0;
    push_numer = 18'(oc_shortfall) + 18'(oc_rate) - 18'd1;
    if (enqueue && !look_nonempty) begin
      push.valid = 1'b1;
    end
    if (replay_fail && (oc_slot == look_head) && !spec_soft) begin
      push.valid = 1'b1;
    end
    push.slot = oc_slot;
    push.func = oc_func;
    push.kind = oc_wake;
    push.count = count_after_release(oc_count, oc_wake, oc_func, rel_valid, rel_func, rel_credits);
    push.borrow = oc_borrow;
    push.stamp = oc_stamp;
    push.bytes = 13'((18'(oc_shortfall) + 18'd15) >> 4);
    push.divisor = (oc_rate == '0) ? 16'd1 : oc_rate;
    push.over = (oc_wake == WAKE_TICK) && ((oc_rate == '0) || ((push_numer >> 12) >= 18'(oc_rate)));
    push.rem = 17'(push_numer[17:12]);
    push.work = push_numer[11:0];
    push.released = release_opens(oc_func, rel_valid, rel_func);
    if (spec_outcome && oc_grant && oc_next_valid) begin
      push.valid = 1'b1;
      push.slot = oc_next;
      push.kind = WAKE_NOW;
    end
    if (stream_end_yield) begin
      push.valid = 1'b1;
      push.slot = oc_next;
      push.kind = WAKE_NOW;
    end
  end

  record_t div_q [DIV_STAGES];
  record_t div_d [DIV_STAGES];
  record_t record_d;
  record_t record_out;

  always_comb begin
    for (int d = 0; d < DIV_STAGES; d++) begin
      div_d[d] = (d == 0) ? push : divide_steps(div_q[d - 1]);
      div_d[d].count = count_after_release(div_d[d].count, div_d[d].kind, div_d[d].func,
                                           (d == 0) ? 1'b0 : rel_valid, rel_func, rel_credits);
      if (d != 0) begin
        div_d[d].released = div_d[d].released
                            || release_opens(div_d[d].func, rel_valid, rel_func);
      end
      if (cw_valid && (div_d[d].func == cw_func)) begin
        div_d[d].kind = WAKE_NOW;
      end
    end
    record_d = divide_steps(div_q[DIV_STAGES - 1]);
    record_d.count = count_after_release(record_d.count, record_d.kind, record_d.func,
                                         rel_valid, rel_func, rel_credits);
    record_d.released = record_d.released
                        || release_opens(record_d.func, rel_valid, rel_func);
    // a configuration wake also reaches a record on its way to the slot
    if (cw_valid && (record_d.func == cw_func)) begin
      record_d.kind = WAKE_NOW;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIV_STAGES; d++) begin
      if (rst_q) begin
        div_q[d] <= '0;
      end else begin
        div_q[d] <= div_d[d];
      end
    end
    if (rst_q) begin
      record_out <= '0;
    end else begin
      record_out <= record_d;
    end
  end

  // Values stored in the record, the wake tick added one stage ahead of the
  // write because the record bus fans out to every slot.
  logic        record_we;
  logic [12:0] record_a;
  logic [12:0] record_a_q;
  logic [12:0] wake_tick;

  assign record_we = record_out.valid;
  assign wake_tick = record_d.stamp + (record_d.over ? 13'd4096 : {1'b0, record_d.work});

  always_ff @(posedge clk) begin
    if (rst_q) begin
      record_a_q <= '0;
    end else begin
      case (record_d.kind)
        WAKE_TICK: record_a_q <= wake_tick;
        WAKE_OWN: record_a_q <= 13'(record_d.count);
        WAKE_CREDIT: record_a_q <= 13'(record_d.count);
        default: record_a_q <= '0;
      endcase
    end
  end

  always_comb begin
    record_a = record_a_q;
    if (record_out.kind == WAKE_OWN) begin
      record_a = 13'(count_after_release(record_a_q[6:0], record_out.kind, record_out.func, rel_valid, rel_func, rel_credits));
    end
  end

  // waiting heads, one record per slot
  logic [NSLOT-1:0]       wait_valid;
  logic [NSLOT-1:0][2:0]  wait_kind;
  logic [NSLOT-1:0][12:0] wait_a;
  logic [NSLOT-1:0][12:0] wait_b;
  logic [NSLOT-1:0]       wait_borrow;
  logic [NSLOT-1:0]       wait_released;

  // own-credit countdown of the waiting head of the releasing function
  logic [NSLOT-1:0] own_hit;
  logic [6:0]       own_count;
  logic [6:0]       own_after;

  always_comb begin
    own_count = '0;
    for (int s = 0; s < NSLOT; s++) begin
      own_hit[s] = rel_valid && wait_valid[s] && (wait_kind[s] == WAKE_OWN) && (slot_func[s] == rel_func);
      if (own_hit[s]) begin
        own_count = own_count | wait_a[s][6:0];
      end
    end
    own_after = (own_count > rel_credits) ? (own_count - rel_credits) : '0;
  end

  // A configuration write turns the record of a waiting head into an immediate wake.
  logic cfg_wake;

  assign cfg_wake = cw_valid && !oc_valid && look_nonempty && wait_valid[look_head];

  // holds: the shared pools, held together by one head, and the borrow pool
  localparam int TOKENS = 2;
  localparam int TOKEN_SHARED = 0;
  localparam int TOKEN_BORROW = 1;

  // shared pools that a held head waits on
  localparam int POOL_CREDIT = 0;
  localparam int POOL_TAG = 1;
  localparam logic [1:0] POOLS_BOTH = 2'b11;

  function automatic logic [1:0] pools_of(logic [2:0] kind);
    case (kind)
      WAKE_NOW: pools_of = 2'b00;
      WAKE_CREDIT: pools_of = 2'b01;
      WAKE_TAG: pools_of = 2'b10;
      default: pools_of = POOLS_BOTH;
    endcase
  endfunction

  logic [TOKENS-1:0]       token_active;
  logic [TOKENS-1:0][1:0]  token_missed;
  logic [TOKENS-1:0]       token_strict;
  logic [TOKENS-1:0][6:0]  token_slot;
  logic [TOKENS-1:0][7:0]  token_func;
  logic [TOKENS-1:0][12:0] token_amount;
  logic [1:0]              token_pools;
  logic [TOKENS-1:0]       token_ready;
  logic [TOKENS-1:0]       token_release;

  // A held head is replayed again after every miss, and keeps its hold until
  // it is granted or waits under a new record. The borrow pool's hold ends at
  // any outcome of its head.
  always_comb begin
    for (int k = 0; k < TOKENS; k++) begin
      if (k == TOKEN_BORROW) begin
        token_ready[k] = 1'b0;
        token_release[k] = token_active[k] && oc_valid && oc_replay && (oc_slot == token_slot[k]);
      end else begin
        token_ready[k] = token_active[k] && wait_valid[token_slot[k]] && !spec_busy[token_slot[k]];
        token_release[k] = token_active[k] && oc_valid && oc_replay && (oc_slot == token_slot[k]) && !spec_soft;
      end
    end
  end

  // The held part is kept while the held head is in flight, and at all times
  // once it has missed twice.
  always_comb begin
    for (int k = 0; k < TOKENS; k++) begin
      token_strict[k] = (token_missed[k] == 2'd2);
    end
  end

  assign blk_credit = token_active[TOKEN_SHARED] && (spec_busy[token_slot[TOKEN_SHARED]] || token_strict[TOKEN_SHARED]);
  assign blk_credit_func = token_func[TOKEN_SHARED];
  assign blk_credit_amount = token_amount[TOKEN_SHARED][6:0];
  assign blk_tag = blk_credit;
  assign blk_tag_func = token_func[TOKEN_SHARED];
  assign blk_borrow = token_active[TOKEN_BORROW];
  assign blk_borrow_func = token_func[TOKEN_BORROW];

  // launch: the stream and the speculative register take turns
  assign launch_spec = spec_valid && (!stream_want || spec_turn);
  assign stream_launch = rp_launch && !launch_spec;
  assign launch_slot = launch_spec ? spec_slot : stream_slot;
  assign spec_free = !spec_valid || (rp_launch && launch_spec);

  // Round robin over the waiting heads: the next one is registered, checked in
  // the following cycle, and then woken, launched speculatively or passed over.
  logic             stream_free;
  logic             wake_q;
  logic [6:0]       wake_slot_q;
  logic [6:0]       scan_ptr;
  logic             scan_found;
  logic [6:0]       scan_next;
  logic [NSLOT-1:0] scan_pool;
  logic [NSLOT-1:0] scan_upper;
  logic             scan_valid_q;
  logic [6:0]       scan_slot;
  logic             scan_consume;

  assign stream_free = !stream_active && !wake_q && !init_active;

  // lowest waiting slot at or above the pointer, else the lowest of all
  function automatic logic [7:0] first_set(logic [NSLOT-1:0] bits);
    logic [NSLOT-1:0]      level_valid;
    logic [NSLOT-1:0][6:0] level_index;
    for (int s = 0; s < NSLOT; s++) begin
      level_valid[s] = bits[s];
      level_index[s] = 7'(s);
    end
    for (int width = NSLOT / 2; width >= 1; width = width / 2) begin
      for (int s = 0; s < width; s++) begin
        level_index[s] = level_valid[2 * s] ? level_index[2 * s] : level_index[2 * s + 1];
        level_valid[s] = level_valid[2 * s] || level_valid[2 * s + 1];
      end
    end
    return {level_valid[0], level_index[0]};
  endfunction

  logic [7:0]       scan_low;
  logic [7:0]       scan_high;
  logic [NSLOT-1:0] scan_mask;

  always_comb begin
    scan_pool = wait_valid & ~spec_busy;
    for (int s = 0; s < NSLOT; s++) begin
      scan_mask[s] = (7'(s) >= scan_ptr);
    end
    scan_upper = scan_pool & scan_mask;
    scan_low = first_set(scan_pool);
    scan_high = first_set(scan_upper);
    scan_found = scan_low[7];
    scan_next = scan_high[7] ? scan_high[6:0] : scan_low[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      scan_ptr <= '0;
      scan_valid_q <= 1'b0;
      scan_slot <= '0;
    end else if (!init_active && (!scan_valid_q || scan_consume)) begin
      scan_valid_q <= scan_found;
      if (scan_found) begin
        scan_ptr <= scan_next + 7'd1;
        scan_slot <= scan_next;
      end
    end
  end

  // check the head under the scanner
  logic [2:0]  scan_kind;
  logic [12:0] scan_a;
  logic [12:0] scan_b;
  logic        scan_borrow;
  logic [7:0]  scan_func;
  logic [12:0] tick_gap;
  logic        scan_live;
  logic        scan_shared;
  logic        scan_wake;
  logic [TOKENS-1:0] scan_take;

  assign scan_kind = wait_kind[scan_slot];
  assign scan_a = wait_a[scan_slot];
  assign scan_b = wait_b[scan_slot];
  assign scan_borrow = wait_borrow[scan_slot];
  assign scan_func = slot_func[scan_slot];
  assign tick_gap = tick_now - scan_a;
  assign scan_live = scan_valid_q && wait_valid[scan_slot] && !spec_busy[scan_slot]
                     && !(token_active[TOKEN_SHARED] && (token_slot[TOKEN_SHARED] == scan_slot));
  // a head alone in its list is replayed without the stream
  assign scan_shared = (scan_kind == WAKE_CREDIT) || (scan_kind == WAKE_TAG)
                       || ((scan_kind == WAKE_NOW) && !next_valid[scan_slot]);

  always_comb begin
    scan_wake = 1'b0;
    scan_take = '0;
    case (scan_kind)
      WAKE_NOW: begin
        scan_wake = 1'b1;
      end
      WAKE_OWN: begin
        scan_wake = (scan_a[6:0] == '0);
      end
      WAKE_TICK: begin
        if (!tick_gap[12]) begin
          scan_wake = 1'b1;
        end else if (scan_borrow && !token_active[TOKEN_BORROW] && (pool >= {3'd0, scan_b, 4'd0})) begin
          scan_wake = 1'b1;
          scan_take[TOKEN_BORROW] = 1'b1;
        end
      end
      WAKE_CREDIT, WAKE_TAG: begin
        scan_wake = 1'b0;
      end
      default: begin
        scan_wake = 1'b1;
      end
    endcase
  end

  // A head that waits on a shared pool is replayed only while the pool covers
  // its part, for a while after that pool last got credits or a tag back, or
  // once after each release of its own function.
  // Otherwise, with the pool drained and nothing coming back, its misses
  // would take admission slots from requests that do not need the pool.
  logic [7:0] credit_window;
  logic [7:0] tag_window;
  logic       credit_live;
  logic       tag_live;
  logic       scan_covered;
  logic       token_credit_live;
  logic [2:0] token_kind;
  logic       token_covered;

  assign credit_live = (credit_window != '0) || (13'(sc_free) >= scan_a);
  assign tag_live = (tag_window != '0) || (st_free != '0);
  assign scan_covered = (scan_kind == WAKE_CREDIT) ? credit_live : ((scan_kind == WAKE_TAG) ? tag_live : 1'b1);

  // the held head against the pool that it waits on
  assign token_credit_live = (credit_window != '0) || (13'(sc_free) >= token_amount[TOKEN_SHARED]);
  assign token_kind = wait_kind[token_slot[TOKEN_SHARED]];
  assign token_covered = (!token_pools[POOL_CREDIT] || token_credit_live) && (!token_pools[POOL_TAG] || tag_live);

  always_ff @(posedge clk) begin
    if (rst_q || rel_shared_credit) begin
      credit_window <= 8'(POOL_WINDOW);
    end else if (credit_window != '0) begin
      credit_window <= credit_window - 8'd1;
    end
    if (rst_q || rel_shared_tag) begin
      tag_window <= 8'(POOL_WINDOW);
    end else if (tag_window != '0) begin
      tag_window <= tag_window - 8'd1;
    end
  end

  // held heads first, then the scanner
  logic       wake_go;
  logic       scan_spec;
  logic       token_spec;

  // A held head whose record is a wake at once goes again whatever the pools hold.
  always_comb begin
    token_spec = spec_free && token_ready[TOKEN_SHARED]
                 && (token_covered || (token_kind == WAKE_NOW)
                     || wait_released[token_slot[TOKEN_SHARED]]);
    scan_spec = 1'b0;
    wake_go = 1'b0;
    scan_consume = 1'b1;
    if (scan_live) begin
      if (scan_shared) begin
        scan_spec = spec_free && !token_spec && (scan_covered || wait_released[scan_slot]);
        scan_consume = scan_spec || !(scan_covered || wait_released[scan_slot]);
      end else if (scan_wake) begin
        wake_go = stream_free;
        scan_consume = stream_free;
      end
    end
  end

  assign spec_load = token_spec || scan_spec;
  assign spec_load_slot = token_spec ? token_slot[TOKEN_SHARED] : scan_slot;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wake_q <= 1'b0;
      wake_slot_q <= '0;
    end else begin
      wake_q <= wake_go;
      wake_slot_q <= scan_slot;
    end
  end

  // speculative register and the copies in flight
  always_ff @(posedge clk) begin
    if (rst_q) begin
      spec_valid <= 1'b0;
      spec_slot <= '0;
      spec_func <= '0;
      spec_turn <= 1'b0;
      spec_busy <= '0;
    end else begin
      if (spec_load) begin
        spec_valid <= 1'b1;
        spec_slot <= spec_load_slot;
        spec_func <= token_spec ? token_func[TOKEN_SHARED] : scan_func;
      end else if (rp_launch && launch_spec) begin
        spec_valid <= 1'b0;
      end
      if (rp_launch) begin
        spec_turn <= !launch_spec;
      end
      for (int s = 0; s < NSLOT; s++) begin
        if (spec_load && (spec_load_slot == 7'(s))) begin
          spec_busy[s] <= 1'b1;
        end else if (spec_outcome && (oc_slot == 7'(s))) begin
          spec_busy[s] <= 1'b0;
        end
      end
    end
  end

  // While the shared pools are free, a pointer steps through the slots, one a
  // cycle, and the first starved head that it meets takes the hold. The
  // pointer stops while the hold lasts, so each starved head waits behind at
  // most one hold of every other slot.
  logic [6:0] hold_ptr;
  logic       hold_take;
  logic [7:0] hold_func;

  // A head whose outcome arrives in this cycle may be leaving its slot, so
  // the pointer waits a cycle on it rather than pass it by. Passing it by
  // would, for a head missing every 8 cycles, meet its outcome on every
  // round of 128.
  logic hold_wait;

  assign hold_wait = wait_valid[hold_ptr] && wait_miss_full[hold_ptr] && oc_valid && (oc_slot == hold_ptr);
  // A head that the scanner wakes in this cycle is passed by. A hold taken on
  // it as well would replay it speculatively beside the stream, and both
  // copies can be granted.
  assign hold_take = !token_active[TOKEN_SHARED] && wait_valid[hold_ptr] && wait_miss_full[hold_ptr] && !hold_wait
                     && !(wake_go && (scan_slot == hold_ptr));
  assign hold_func = slot_func[hold_ptr];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_ptr <= '0;
    end else if (!token_active[TOKEN_SHARED] && !hold_wait) begin
      hold_ptr <= hold_ptr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TOKENS; k++) begin
      if (rst_q) begin
        token_active[k] <= 1'b0;
        token_missed[k] <= '0;
        token_slot[k] <= '0;
        token_func[k] <= '0;
        token_amount[k] <= '0;
      end else if (token_release[k]) begin
        token_active[k] <= 1'b0;
      end else if ((k == TOKEN_BORROW) && scan_live && scan_take[k] && stream_free) begin
        token_active[k] <= 1'b1;
        token_slot[k] <= scan_slot;
        token_func[k] <= scan_func;
        token_amount[k] <= scan_b;
      end else if ((k == TOKEN_SHARED) && hold_take) begin
        // hold the largest part until the held head's next miss gives its own
        token_active[k] <= 1'b1;
        token_missed[k] <= '0;
        token_slot[k] <= hold_ptr;
        token_func[k] <= hold_func;
        token_amount[k] <= 13'(MAX_PART);
      end else if (token_active[k] && spec_soft && (oc_slot == token_slot[k])) begin
        if (!token_strict[k]) begin
          token_missed[k] <= token_missed[k] + 2'd1;
        end
        if (oc_wake == WAKE_CREDIT) begin
          token_amount[k] <= 13'(oc_count);
        end
      end
    end
  end

  // The held head waits on the pool of its last miss, first on the one that
  // its record names. After a miss on its tag bank or its order it goes
  // again at once, since such a head passed on both pools.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      token_pools <= POOLS_BOTH;
    end else if (hold_take) begin
      token_pools <= pools_of(wait_kind[hold_ptr]);
    end else if (token_active[TOKEN_SHARED] && spec_soft && (oc_slot == token_slot[TOKEN_SHARED])) begin
      token_pools <= pools_of(oc_wake);
    end
  end

  // per-slot record entries
  logic [5:0]  record_high_d;
  logic [12:0] record_bytes_d;
  logic        record_borrow_d;

  assign record_high_d = rst_q ? '0 : record_a[12:7];
  assign record_bytes_d = rst_q ? '0 : record_out.bytes;
  assign record_borrow_d = !rst_q && record_out.borrow;

  for (genvar s = 0; s < NSLOT; s++) begin : g_record
    logic low_clk;
    logic high_clk;
    logic write_hit;
    logic wake_hit;
    logic cfg_hit;
    logic        valid_q;
    logic [2:0]  kind_q;
    logic [6:0]  low_q;
    logic [5:0]  high_q;
    logic [12:0] b_q;
    logic        borrow_q;
    logic [1:0]  miss_q;
    logic        drop_hit;
    logic        released_q;

    assign write_hit = record_we && (record_out.slot == 7'(s));
    assign wake_hit = wake_q && (wake_slot_q == 7'(s));
    assign cfg_hit = cfg_wake && (look_head == 7'(s));
    assign drop_hit = spec_outcome && !spec_soft && (oc_slot == 7'(s));

    always_ff @(posedge clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
        kind_q <= '0;
      end else if (write_hit) begin
        valid_q <= 1'b1;
        kind_q <= (cw_valid && (cw_func == record_out.func)) ? WAKE_NOW : record_out.kind;
      end else begin
        if (wake_hit || drop_hit) begin
          valid_q <= 1'b0;
        end
        if (cfg_hit) begin
          kind_q <= WAKE_NOW;
        end
      end
    end

    // the own-credit count also moves with each release of the function
    rtp_clock_gate u_low_gate (
      .clk     (clk),
      .en      (rst_q || write_hit || own_hit[s]),
      .test_en (test_en),
      .gclk    (low_clk)
    );

    rtp_clock_gate u_high_gate (
      .clk     (clk),
      .en      (rst_q || write_hit),
      .test_en (test_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst_q) begin
        low_q <= '0;
      end else if (write_hit) begin
        low_q <= record_a[6:0];
      end else begin
        low_q <= own_after;
      end
    end

    always_ff @(posedge high_clk) begin
      high_q <= record_high_d;
      b_q <= record_bytes_d;
      borrow_q <= record_borrow_d;
    end

    // A release of the head's own function makes a shared-pool wait live
    // until the head's next speculative replay is loaded, even while the
    // pool stays short.
    always_ff @(posedge clk) begin
      if (rst_q) begin
        released_q <= 1'b0;
      end else if (write_hit) begin
        released_q <= record_out.released
                      || release_opens(record_out.func, rel_valid, rel_func);
      end else if (release_opens(slot_func[s], rel_valid, rel_func)) begin
        released_q <= 1'b1;
      end else if (spec_load && (spec_load_slot == 7'(s))) begin
        released_q <= 1'b0;
      end
    end

    // count speculative misses of the head
    always_ff @(posedge clk) begin
      if (rst_q || write_hit) begin
        miss_q <= '0;
      end else if (spec_soft && (oc_slot == 7'(s)) && (miss_q != '1)) begin
        miss_q <= miss_q + 2'd1;
      end
    end

    assign wait_miss_full[s] = (miss_q >= 2'(MISS_HOLD));
    assign wait_valid[s] = valid_q;
    assign wait_kind[s] = kind_q;
    assign wait_a[s] = {high_q, low_q};
    assign wait_b[s] = b_q;
    assign wait_borrow[s] = borrow_q;
    assign wait_released[s] = released_q;
  end

  // stream registers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stream_active <= 1'b0;
      stream_func <= '0;
      stream_slot <= '0;
      stream_has <= 1'b0;
      stream_last <= '0;
      stream_epoch <= 1'b0;
      stream_budget <= '0;
      stream_inflight <= '0;
      rp_func <= '0;
      rp_slot <= '0;
      rp_epoch <= 1'b0;
      rp_spec <= 1'b0;
    end else begin
      if (rp_launch) begin
        rp_func <= launch_spec ? spec_func : stream_func;
        rp_slot <= launch_slot;
        rp_epoch <= stream_epoch;
        rp_spec <= launch_spec;
      end
      if (wake_q) begin
        stream_active <= 1'b1;
        stream_func <= slot_func[wake_slot_q];
        stream_slot <= wake_slot_q;
        stream_has <= 1'b1;
        stream_epoch <= !stream_epoch;
        stream_budget <= 5'(BUDGET);
        stream_inflight <= '0;
      end else if (stream_active) begin
        stream_inflight <= inflight_next;
        if (stream_end) begin
          stream_active <= 1'b0;
        end
        if (stream_launch) begin
          stream_last <= stream_slot;
          stream_budget <= stream_budget - 5'd1;
          if (walk_next_valid) begin
            stream_slot <= walk_next;
          end else begin
            stream_has <= 1'b0;
          end
        end else if (!stream_has && walk_next_valid) begin
          stream_slot <= walk_next;
          stream_has <= 1'b1;
        end
      end
    end
  end

endmodule
