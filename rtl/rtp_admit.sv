// Admission pipeline

module rtp_admit
  import rtp_pkg::*;
#(
  parameter int TAGS = 512
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // arbiter
  input  logic                 sel_valid,
  input  logic [2:0]           sel_port,
  input  logic                 a0_valid,
  input  logic [REQ_W-1:0]     a0_data,
  input  logic [2:0]           a0_port,
  output logic                 slot_open,
  output logic [NPORT-1:0]     port_slot_free,

  // grant port
  output logic                 gnt_valid,
  output logic [GNT_W-1:0]     gnt_data,

  // tag context
  output logic                 alloc_we,
  output logic [8:0]           alloc_tag,
  output logic [63:0]          alloc_ctx,

  // completion pipeline at C3
  input  logic                 rel_valid,
  input  logic [7:0]           rel_func,
  input  logic [6:0]           rel_credits,
  input  logic [6:0]           rel_shared_credits,
  input  logic                 rel_tag,
  input  logic                 rel_shared_tag,
  input  logic                 free_valid,
  input  logic [8:0]           free_tag,
  input  logic                 cpl_wbank_valid,
  input  logic [1:0]           cpl_wbank,
  input  logic                 relcopy_we,
  input  logic [6:0]           relcopy_waddr,
  input  logic [63:0]          relcopy_wdata,
  input  logic [63:0]          relcopy_wmask,

  // time reference
  input  logic [15:0]          tick_now,
  input  logic                 tick_pulse,

  // configuration
  input  logic                 init_active,
  input  logic [6:0]           init_row,
  input  logic                 grant_enable,
  input  logic                 cop_valid,
  input  logic                 cop_write,
  input  logic [1:0]           cop_table,
  input  logic [7:0]           cop_index,
  input  logic [63:0]          cop_wdata,
  output logic                 cop_take,
  output logic                 cop_done,
  output logic [2:0]           cop_status,
  output logic [63:0]          cop_rdata
);

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_NEW = 3'd1;
  localparam logic [2:0] KIND_REPLAY = 3'd2;
  localparam logic [2:0] KIND_CFG = 3'd3;
  localparam logic [2:0] KIND_SCRUB = 3'd4;

  localparam logic [2:0] WAKE_NOW = 3'd0;
  localparam logic [2:0] WAKE_OWN = 3'd1;
  localparam logic [2:0] WAKE_TICK = 3'd2;
  localparam logic [2:0] WAKE_CREDIT = 3'd3;
  localparam logic [2:0] WAKE_TAG = 3'd4;

  localparam logic [1:0] TABLE_QUOTA = 2'd0;
  localparam logic [1:0] TABLE_BUCKET = 2'd1;
  localparam logic [1:0] TABLE_POOL = 2'd3;

  localparam int CFG_BUBBLES = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Release counts written by the completion pipeline in this cycle, for the
  // function given. Reads of that row at the same edge return X.
  function automatic logic relcopy_hit(logic we, logic [6:0] waddr, logic [63:0] wmask, logic [7:0] func);
    return we && (waddr == func[7:1]) && wmask[{func[0], 5'd0}];
  endfunction

  function automatic logic [31:0] half_word(logic [63:0] word, logic half);
    return half ? word[63:32] : word[31:0];
  endfunction

  // unit wiring
  logic                scrub_req;
  logic [7:0]          scrub_func;
  logic                scrub_take;
  logic [6:0]          new_slot;
  logic [7:0]          probe_func;
  logic                probe_busy;
  logic                rp_want;
  logic                rp_launch;
  logic [7:0]          rp_func;
  logic [6:0]          rp_slot;
  logic                rp_epoch;
  logic                rp_spec;
  logic [6:0]          blk_credit_amount;
  logic [REQ_W-1:0]    rp_req;
  logic                blk_credit;
  logic [7:0]          blk_credit_func;
  logic                blk_tag;
  logic [7:0]          blk_tag_func;
  logic                blk_borrow;
  logic [7:0]          blk_borrow_func;
  logic                tag_ok;
  logic [8:0]          pick_tag;
  logic [19:0]         pool;
  logic [19:0]         pool_cap;

  // slot scheduler: scrubber, configuration, then replays and new requests in turn
  logic [2:0]  slot_kind;
  logic [2:0]  slot_kind_q;
  logic [7:0]  slot_func_q;
  logic        turn_replay;
  logic [2:0]  bubble;
  logic        cfg_busy;
  logic        cfg_write_q;
  logic [1:0]  cfg_table_q;
  logic [7:0]  cfg_index_q;
  logic [63:0] cfg_wdata_q;

  always_comb begin
    if (init_active || (bubble != '0)) begin
      slot_kind = KIND_NONE;
    end else if (scrub_req) begin
      slot_kind = KIND_SCRUB;
    end else if (cop_valid && !cfg_busy) begin
      slot_kind = KIND_CFG;
    end else if (rp_want && turn_replay) begin
      slot_kind = KIND_REPLAY;
    end else begin
      slot_kind = KIND_NEW;
    end
  end

  assign slot_open = (slot_kind == KIND_NEW);
  assign cop_take = (slot_kind == KIND_CFG);
  assign scrub_take = (slot_kind == KIND_SCRUB);

  // The configuration slot is followed by empty slots, so that no request is
  // within four cycles of it and its table writes need no forwarding.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_kind_q <= KIND_NONE;
      slot_func_q <= '0;
      turn_replay <= 1'b0;
      bubble <= '0;
      cfg_busy <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_table_q <= '0;
      cfg_index_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      slot_kind_q <= slot_kind;
      slot_func_q <= (slot_kind == KIND_SCRUB) ? scrub_func : cop_index;
      if (slot_kind == KIND_REPLAY) begin
        turn_replay <= 1'b0;
      end else if (slot_kind == KIND_NEW) begin
        turn_replay <= 1'b1;
      end
      if (slot_kind == KIND_CFG) begin
        bubble <= 3'(CFG_BUBBLES);
      end else if (bubble != '0) begin
        bubble <= bubble - 3'd1;
      end
      if (cop_take) begin
        cfg_busy <= 1'b1;
        cfg_write_q <= cop_write;
        cfg_table_q <= cop_table;
        cfg_index_q <= cop_index;
        cfg_wdata_q <= cop_wdata;
      end else if (cop_done) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  // A replay takes its own slot or a new-request slot that the arbiter left empty.
  assign rp_launch = rp_want && !init_active && ((slot_kind_q == KIND_REPLAY) || ((slot_kind_q == KIND_NEW) && !sel_valid));

  // A0
  logic [2:0] kind0;
  logic [7:0] func0_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      kind0 <= KIND_NONE;
      func0_q <= '0;
    end else begin
      func0_q <= slot_func_q;
      if (rp_launch) begin
        kind0 <= KIND_REPLAY;
      end else if (slot_kind_q == KIND_NEW) begin
        kind0 <= sel_valid ? KIND_NEW : KIND_NONE;
      end else if (slot_kind_q == KIND_REPLAY) begin
        kind0 <= KIND_NONE;
      end else begin
        kind0 <= slot_kind_q;
      end
    end
  end

  logic             v0;
  logic [7:0]       func0;
  logic [6:0]       slot0;
  logic [REQ_W-1:0] req0;
  logic             relf0;

  always_comb begin
    case (kind0)
      KIND_NEW: begin
        v0 = a0_valid;
        func0 = a0_data[REQ_FUNC_LSB +: REQ_FUNC_W];
      end
      KIND_REPLAY: begin
        v0 = 1'b1;
        func0 = rp_func;
      end
      KIND_NONE: begin
        v0 = 1'b0;
        func0 = func0_q;
      end
      default: begin
        v0 = 1'b1;
        func0 = func0_q;
      end
    endcase
  end

  assign slot0 = (kind0 == KIND_NEW) ? new_slot : rp_slot;
  assign req0 = (kind0 == KIND_NEW) ? a0_data : rp_req;
  assign probe_func = func0;
  assign relf0 = relcopy_hit(relcopy_we, relcopy_waddr, relcopy_wmask, func0);

  // table reads at row func / 2
  logic [63:0] quota_cfg_rdata;
  logic [63:0] quota_grant_rdata;
  logic [63:0] relcopy_rdata;
  logic [63:0] bucket_cfg_rdata;
  logic [63:0] bucket_state_rdata;

  // E3
  logic             v1;
  logic [2:0]       kind1;
  logic [7:0]       func1;
  logic [6:0]       slot1;
  logic             epoch1;
  logic             spec1;
  logic [REQ_W-1:0] req1;
  logic             forced1;
  logic [12:0]      tick1;
  logic             relf1;
  logic [21:0]      relf1_count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      v1 <= 1'b0;
      kind1 <= KIND_NONE;
      func1 <= '0;
      slot1 <= '0;
      epoch1 <= 1'b0;
      spec1 <= 1'b0;
      req1 <= '0;
      forced1 <= 1'b0;
      tick1 <= '0;
      relf1 <= 1'b0;
      relf1_count <= '0;
    end else begin
      v1 <= v0;
      kind1 <= v0 ? kind0 : KIND_NONE;
      func1 <= func0;
      slot1 <= slot0;
      epoch1 <= rp_epoch;
      spec1 <= rp_spec;
      req1 <= req0;
      forced1 <= (kind0 == KIND_NEW) && probe_busy;
      tick1 <= tick_now[12:0];
      relf1 <= relf0;
      relf1_count <= half_word(relcopy_wdata, func0[0])[21:0];
    end
  end

  // forwarding state of the later stages
  logic             pass2;
  logic             pass3;
  logic             pass4;
  logic             pass5;
  logic [7:0]       func2;
  logic [7:0]       func3;
  logic [7:0]       func4;
  logic [7:0]       func5;
  logic [12:0]      tick2;
  logic [12:0]      tick3;
  logic [12:0]      tick4;
  logic [12:0]      tick5;
  logic [18:0]      tokens4;
  logic [18:0]      tokens5;
  logic [21:0]      count4;
  logic [21:0]      count5;
  logic             fail_any4;
  logic             fail_any5;
  logic             fail_replay4;
  logic             fail_replay5;

  // A1: table words with forwarding from the decisions ahead
  logic [31:0] quota_cfg_word;
  logic [31:0] grant_word;
  logic [31:0] rel_word;
  logic [31:0] bucket_cfg_word;
  logic [31:0] bucket_state_word;
  logic        hit2_a1;
  logic        hit3_a1;
  logic        hit4_a1;
  logic        hit5_a1;
  logic [12:0] stamp_a1;
  logic [18:0] tokens_a1;
  logic [21:0] count_a1;
  logic [21:0] rel_a1;
  logic        fail_any_a1;
  logic        fail_replay_a1;
  logic [12:0] len1;
  logic [6:0]  credits1;

  assign quota_cfg_word = half_word(quota_cfg_rdata, func1[0]);
  assign grant_word = half_word(quota_grant_rdata, func1[0]);
  assign rel_word = half_word(relcopy_rdata, func1[0]);
  assign bucket_cfg_word = half_word(bucket_cfg_rdata, func1[0]);
  assign bucket_state_word = half_word(bucket_state_rdata, func1[0]);

  assign hit2_a1 = pass2 && (func2 == func1);
  assign hit3_a1 = pass3 && (func3 == func1);
  assign hit4_a1 = pass4 && (func4 == func1);
  assign hit5_a1 = pass5 && (func5 == func1);

  // The stamp is the sampled tick of the youngest pass ahead, known before its
  // decision, so the elapsed interval is never counted twice.
  always_comb begin
    if (hit2_a1) begin
      stamp_a1 = tick2;
    end else if (hit3_a1) begin
      stamp_a1 = tick3;
    end else if (hit4_a1) begin
      stamp_a1 = tick4;
    end else if (hit5_a1) begin
      stamp_a1 = tick5;
    end else begin
      stamp_a1 = bucket_state_word[BST_STAMP_LSB +: BST_STAMP_W];
    end
  end

  // Tokens, counts and failures of the passes one and two ahead are taken later.
  always_comb begin
    if (hit4_a1) begin
      tokens_a1 = tokens4;
      count_a1 = count4;
      fail_any_a1 = fail_any4;
      fail_replay_a1 = fail_replay4;
    end else if (hit5_a1) begin
      tokens_a1 = tokens5;
      count_a1 = count5;
      fail_any_a1 = fail_any5;
      fail_replay_a1 = fail_replay5;
    end else begin
      tokens_a1 = bucket_state_word[BST_TOKENS_LSB +: BST_TOKENS_W];
      count_a1 = grant_word[21:0];
      fail_any_a1 = 1'b0;
      fail_replay_a1 = 1'b0;
    end
  end

  always_comb begin
    if (relcopy_hit(relcopy_we, relcopy_waddr, relcopy_wmask, func1)) begin
      rel_a1 = half_word(relcopy_wdata, func1[0])[21:0];
    end else if (relf1) begin
      rel_a1 = relf1_count;
    end else begin
      rel_a1 = rel_word[21:0];
    end
  end

  assign len1 = req1[REQ_LEN_LSB +: REQ_LEN_W];
  assign credits1 = 7'((len1 + 13'd63) >> 6);

  // E4
  logic             v2;
  logic [2:0]       kind2;
  logic [6:0]       slot2;
  logic             epoch2;
  logic             spec2;
  logic [REQ_W-1:0] req2;
  logic             forced2;
  logic [21:0]      count2;
  logic [21:0]      rel2;
  logic [31:0]      quota2;
  logic [25:0]      bucket2;
  logic             fail_any2;
  logic             fail_replay2;
  logic [6:0]       credits2;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      v2 <= 1'b0;
      kind2 <= KIND_NONE;
      func2 <= '0;
      slot2 <= '0;
      epoch2 <= 1'b0;
      spec2 <= 1'b0;
      req2 <= '0;
      forced2 <= 1'b0;
      tick2 <= '0;
      count2 <= '0;
      rel2 <= '0;
      quota2 <= '0;
      bucket2 <= '0;
      fail_any2 <= 1'b0;
      fail_replay2 <= 1'b0;
      credits2 <= '0;
    end else begin
      v2 <= v1;
      kind2 <= kind1;
      func2 <= func1;
      slot2 <= slot1;
      epoch2 <= epoch1;
      spec2 <= spec1;
      req2 <= req1;
      forced2 <= forced1;
      tick2 <= tick1;
      count2 <= count_a1;
      rel2 <= rel_a1;
      quota2 <= quota_cfg_word;
      bucket2 <= bucket_cfg_word[25:0];
      fail_any2 <= fail_any_a1;
      fail_replay2 <= fail_replay_a1;
      credits2 <= credits1;
    end
  end

  assign pass2 = v2 && ((kind2 == KIND_NEW) || (kind2 == KIND_REPLAY) || (kind2 == KIND_SCRUB));

  // E5 stage: counts from the decision two ahead, and the credit terms for
  // either outcome of the decision one ahead
  logic        hit4_e5;
  logic [21:0] count_e5;
  logic [21:0] rel_e5;
  logic        fail_any_e5;
  logic        fail_replay_e5;
  logic [11:0] used_e5;
  logic [9:0]  tags_e5;
  logic        ahead_e5;
  logic [6:0]  credits3;
  logic signed [13:0] room_a_e5;
  logic signed [13:0] room_b_e5;
  logic signed [13:0] cap_a_e5;
  logic signed [13:0] cap_b_e5;
  logic signed [11:0] tag_room_a_e5;
  logic signed [11:0] tag_room_b_e5;
  logic signed [13:0] excess_a_e5;
  logic signed [13:0] excess_b_e5;

  assign hit4_e5 = pass4 && (func4 == func2);
  assign count_e5 = hit4_e5 ? count4 : count2;
  assign fail_any_e5 = hit4_e5 ? fail_any4 : fail_any2;
  assign fail_replay_e5 = hit4_e5 ? fail_replay4 : fail_replay2;
  assign rel_e5 = relcopy_hit(relcopy_we, relcopy_waddr, relcopy_wmask, func2) ? half_word(relcopy_wdata, func2[0])[21:0] : rel2;
  assign used_e5 = count_e5[QCNT_CRED_LSB +: QCNT_CRED_W] - rel_e5[QCNT_CRED_LSB +: QCNT_CRED_W];
  assign tags_e5 = count_e5[QCNT_TAGS_LSB +: QCNT_TAGS_W] - rel_e5[QCNT_TAGS_LSB +: QCNT_TAGS_W];
  assign ahead_e5 = pass3 && (func3 == func2);

  assign room_a_e5 = $signed({2'd0, quota2[QCFG_RCRED_LSB +: QCFG_RCRED_W]}) - $signed({2'd0, used_e5});
  assign room_b_e5 = room_a_e5 - $signed({7'd0, credits3});
  assign cap_a_e5 = room_a_e5 + $signed({2'd0, quota2[QCFG_CAP_LSB +: QCFG_CAP_W]}) - $signed({7'd0, credits2});
  assign cap_b_e5 = cap_a_e5 - $signed({7'd0, credits3});
  assign tag_room_a_e5 = $signed({4'd0, quota2[QCFG_RTAGS_LSB +: QCFG_RTAGS_W]}) - $signed({2'd0, tags_e5});
  assign tag_room_b_e5 = tag_room_a_e5 - 12'sd1;
  assign excess_a_e5 = $signed({7'd0, credits2}) - room_a_e5;
  assign excess_b_e5 = excess_a_e5 + $signed({7'd0, credits3});

  // token arithmetic
  logic        refill3;
  logic        borrow_block;
  logic        grant;
  logic        tokens_ok;
  logic        borrow_ok;
  logic [16:0] shortfall;
  logic [15:0] rate3;
  logic [18:0] tokens_new;
  logic        ahead3;
  logic        pool_cap_we;

  rtp_bucket u_bucket (
    .clk            (clk),
    .rst            (rst),
    .init_active    (init_active),
    .tick_pulse     (tick_pulse),
    .scrub_take     (scrub_take),
    .scrub_req      (scrub_req),
    .scrub_func     (scrub_func),
    .a1_tokens      (tokens_a1),
    .a1_elapsed     (tick1 - stamp_a1),
    .a1_rate        (bucket_cfg_word[BCFG_RATE_LSB +: BCFG_RATE_W]),
    .a1_burst       (bucket_cfg_word[BCFG_BURST_LSB +: BCFG_BURST_W]),
    .a1_borrow      (bucket_cfg_word[BCFG_BORROW_BIT]),
    .a1_need        ({len1, 4'd0}),
    .fwd2_hit       (hit4_e5),
    .fwd2_tokens    (tokens4),
    .fwd1_hit       (ahead3),
    .fwd1_tokens    (tokens4),
    .refill         (refill3),
    .borrow_block   (borrow_block),
    .grant          (grant),
    .tokens_ok      (tokens_ok),
    .borrow_ok      (borrow_ok),
    .shortfall      (shortfall),
    .rate           (rate3),
    .tokens_new     (tokens_new),
    .pool_cap_we    (pool_cap_we),
    .pool_cap_wdata (cfg_wdata_q[19:0]),
    .pool           (pool),
    .pool_cap       (pool_cap)
  );

  // E5
  logic             v3;
  logic [2:0]       kind3;
  logic [6:0]       slot3;
  logic             epoch3;
  logic             spec3;
  logic [REQ_W-1:0] req3;
  logic             forced3;
  logic [21:0]      count3;
  logic             fail_any3;
  logic             fail_replay3;
  logic [11:0]      used3;
  logic [9:0]       tags3;
  logic [31:0]      quota3;
  logic [25:0]      bucket3;
  logic signed [13:0] room_a3;
  logic signed [13:0] room_b3;
  logic signed [13:0] cap_a3;
  logic signed [13:0] cap_b3;
  logic signed [11:0] tag_room_a3;
  logic signed [11:0] tag_room_b3;
  logic signed [13:0] excess_a3;
  logic signed [13:0] excess_b3;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      v3 <= 1'b0;
      kind3 <= KIND_NONE;
      func3 <= '0;
      slot3 <= '0;
      epoch3 <= 1'b0;
      spec3 <= 1'b0;
      req3 <= '0;
      forced3 <= 1'b0;
      tick3 <= '0;
      count3 <= '0;
      fail_any3 <= 1'b0;
      fail_replay3 <= 1'b0;
      ahead3 <= 1'b0;
      used3 <= '0;
      tags3 <= '0;
      quota3 <= '0;
      bucket3 <= '0;
      credits3 <= '0;
      room_a3 <= '0;
      room_b3 <= '0;
      cap_a3 <= '0;
      cap_b3 <= '0;
      tag_room_a3 <= '0;
      tag_room_b3 <= '0;
      excess_a3 <= '0;
      excess_b3 <= '0;
    end else begin
      v3 <= v2;
      kind3 <= kind2;
      func3 <= func2;
      slot3 <= slot2;
      epoch3 <= epoch2;
      spec3 <= spec2;
      req3 <= req2;
      forced3 <= forced2;
      tick3 <= tick2;
      count3 <= count_e5;
      fail_any3 <= fail_any_e5;
      fail_replay3 <= fail_replay_e5;
      ahead3 <= ahead_e5;
      used3 <= used_e5;
      tags3 <= tags_e5;
      quota3 <= quota2;
      bucket3 <= bucket2;
      credits3 <= credits2;
      room_a3 <= room_a_e5;
      room_b3 <= room_b_e5;
      cap_a3 <= cap_a_e5;
      cap_b3 <= cap_b_e5;
      tag_room_a3 <= tag_room_a_e5;
      tag_room_b3 <= tag_room_b_e5;
      excess_a3 <= excess_a_e5;
      excess_b3 <= excess_b_e5;
    end
  end

  assign pass3 = v3 && ((kind3 == KIND_NEW) || (kind3 == KIND_REPLAY) || (kind3 == KIND_SCRUB));

  // A2 decision
  logic        grant4;
  logic        ahead_granted;
  logic [21:0] count_base;
  logic        fail_any_in;
  logic        fail_replay_in;
  logic        rel_here;
  logic [6:0]  rel_here_credits;
  logic        rel_here_tag;
  logic signed [13:0] room;
  logic signed [13:0] cap_margin;
  logic signed [11:0] tag_room;
  logic        cap_ok;
  logic [6:0]  from_reserved;
  logic [6:0]  shared_need;
  logic        shared_tag;
  logic [11:0] sc_free;
  logic [9:0]  st_free;
  logic [11:0] sc_cap;
  logic [9:0]  st_cap;
  (* keep *) logic [11:0] sc_avail;
  logic [9:0]  st_avail;
  (* keep *) logic        sc_ok;
  logic        st_ok;
  logic        credit_blocked;
  logic        tag_blocked;
  logic        is_request;
  logic        order_fail;
  logic [12:0] len3;

  assign len3 = req3[REQ_LEN_LSB +: REQ_LEN_W];
  assign ahead_granted = ahead3 && grant4;
  assign count_base = ahead3 ? count4 : count3;
  assign fail_any_in = ahead3 ? fail_any4 : fail_any3;
  assign fail_replay_in = ahead3 ? fail_replay4 : fail_replay3;

  // releases of this function at the decision edge
  assign rel_here = rel_valid && (rel_func == func3);
  assign rel_here_credits = rel_here ? rel_credits : '0;
  assign rel_here_tag = rel_here && rel_tag;

  assign room = (ahead_granted ? room_b3 : room_a3) + $signed({7'd0, rel_here_credits});
  assign cap_margin = (ahead_granted ? cap_b3 : cap_a3) + $signed({7'd0, rel_here_credits});
  assign tag_room = (ahead_granted ? tag_room_b3 : tag_room_a3) + $signed({11'd0, rel_here_tag});
  assign cap_ok = (cap_margin >= 0);

  // reservation first, the rest from the shared pool
  always_comb begin
    if (room <= 0) begin
      from_reserved = '0;
    end else if (room >= $signed({7'd0, credits3})) begin
      from_reserved = credits3;
    end else begin
      from_reserved = 7'(room);
    end
  end

  assign shared_need = credits3 - from_reserved;
  assign shared_tag = (tag_room <= 0);

  // shared pools with this edge's releases
  assign sc_avail = sc_free + (rel_valid ? 12'(rel_shared_credits) : 12'd0);
  assign st_avail = st_free + 10'(rel_valid && rel_shared_tag);
  // The shared part is clamp(excess - released, 0, credits), where excess is
  // the credits beyond the reservation room. Comparing excess with the pool
  // plus both releases keeps the clamp off the shared-credit loop.
  // The credit decision's operands (excess, sc_reach, sc_avail) and results
  // (sc_ok, credit_beside) are kept as nets, so that a change of the
  // decision on the laid-out netlist starts from them, whatever synthesis
  // makes of the logic around them.
  (* keep *) logic signed [13:0] excess;
  (* keep *) logic [13:0]        sc_reach;

  assign excess = ahead_granted ? excess_b3 : excess_a3;
  assign sc_reach = 14'(sc_free) + (rel_valid ? 14'(rel_shared_credits) : 14'd0) + 14'(rel_here_credits);
  assign sc_ok = (excess <= $signed(sc_reach)) || (12'(credits3) <= sc_avail);
  assign st_ok = !shared_tag || (st_avail != '0);
  // A draw beside a hold passes when it leaves the held part free.
  (* keep *) logic credit_beside;
  logic tag_beside;

  assign credit_beside = ((excess + $signed({7'd0, blk_credit_amount})) <= $signed(sc_reach))
                         || ((12'(credits3) + 12'(blk_credit_amount)) <= sc_avail);
  assign tag_beside = (st_avail > 10'd1);
  assign credit_blocked = blk_credit && (blk_credit_func != func3) && (shared_need != '0) && !credit_beside;
  assign tag_blocked = blk_tag && (blk_tag_func != func3) && shared_tag && !tag_beside;
  assign borrow_block = blk_borrow && (blk_borrow_func != func3);

  assign is_request = v3 && ((kind3 == KIND_NEW) || (kind3 == KIND_REPLAY));
  assign order_fail = ((kind3 == KIND_REPLAY) ? fail_replay_in : fail_any_in) || forced3 || !grant_enable;
  assign refill3 = pass3 || (v3 && (kind3 == KIND_CFG) && (cfg_table_q == TABLE_BUCKET));

  assign grant = is_request && !order_fail && cap_ok && tag_ok && (tokens_ok || borrow_ok)
                 && sc_ok && !credit_blocked && st_ok && !tag_blocked;

  // first failed check, recorded by the list head
  logic [2:0]  wake3;
  logic [6:0]  wake_count3;

  always_comb begin
    wake3 = WAKE_NOW;
    wake_count3 = '0;
    if (order_fail) begin
      wake3 = WAKE_NOW;
    end else if (!cap_ok) begin
      wake3 = WAKE_OWN;
      wake_count3 = 7'(-cap_margin);
    end else if (!tag_ok) begin
      wake3 = WAKE_NOW;
    end else if (!(tokens_ok || borrow_ok)) begin
      wake3 = WAKE_TICK;
    end else if (!sc_ok || credit_blocked) begin
      wake3 = WAKE_CREDIT;
      wake_count3 = shared_need;
    end else if (!st_ok || tag_blocked) begin
      wake3 = WAKE_TAG;
    end
  end

  // configuration operation in its slot
  logic               cfg_here;
  logic               quota_write;
  logic               bucket_write;
  logic signed [13:0] reserve_delta;
  logic signed [10:0] tag_reserve_delta;
  logic               cfg_busy_func;
  logic [2:0]         cfg_status;
  logic [63:0]        cfg_rdata;
  logic signed [13:0] sc_cap_after;
  logic signed [11:0] st_cap_after;

  assign cfg_here = v3 && (kind3 == KIND_CFG);
  assign reserve_delta = $signed({2'd0, cfg_wdata_q[QCFG_RCRED_LSB +: QCFG_RCRED_W]})
                         - $signed({2'd0, quota3[QCFG_RCRED_LSB +: QCFG_RCRED_W]});
  assign tag_reserve_delta = $signed({3'd0, cfg_wdata_q[QCFG_RTAGS_LSB +: QCFG_RTAGS_W]})
                             - $signed({3'd0, quota3[QCFG_RTAGS_LSB +: QCFG_RTAGS_W]});
  assign cfg_busy_func = ahead_granted || (used3 != 12'(rel_here_credits)) || (tags3 != 10'(rel_here_tag));
  assign sc_cap_after = $signed({2'd0, sc_cap}) - reserve_delta;
  assign st_cap_after = $signed({2'd0, st_cap}) - 12'(tag_reserve_delta);

  always_comb begin
    cfg_status = 3'(ST_DONE);
    quota_write = 1'b0;
    bucket_write = 1'b0;
    pool_cap_we = 1'b0;
    cfg_rdata = '0;
    case (cfg_table_q)
      TABLE_QUOTA: begin
        cfg_rdata = {32'd0, quota3};
        if (cfg_write_q) begin
          if (cfg_busy_func) begin
            cfg_status = 3'(ST_BUSY);
          end else if ((reserve_delta > 0) && (reserve_delta > $signed({2'd0, sc_avail}))) begin
            cfg_status = 3'(ST_REFUSED);
          end else if ((tag_reserve_delta > 0) && (tag_reserve_delta > $signed({1'd0, st_avail}))) begin
            cfg_status = 3'(ST_REFUSED);
          end else if ((sc_cap_after < $signed(14'(MIN_SHARED_CREDITS))) || (st_cap_after < 12'sd1)) begin
            cfg_status = 3'(ST_REFUSED);
          end else begin
            quota_write = cfg_here;
          end
        end
      end
      TABLE_BUCKET: begin
        cfg_rdata = {38'd0, bucket3};
        bucket_write = cfg_here && cfg_write_q;
      end
      default: begin
        if (cfg_index_q[0]) begin
          cfg_rdata = {20'd0, sc_cap, 6'd0, st_free, 4'd0, sc_free};
        end else begin
          cfg_rdata = {44'd0, pool_cap};
          pool_cap_we = cfg_here && cfg_write_q;
        end
      end
    endcase
  end

  // shared credit and tag loops
  always_ff @(posedge clk) begin
    if (rst_q) begin
      sc_free <= 12'(CREDITS);
      st_free <= 10'(TAGS);
      sc_cap <= 12'(CREDITS);
      st_cap <= 10'(TAGS);
    end else if (quota_write) begin
      sc_free <= 12'($signed({2'd0, sc_avail}) - reserve_delta);
      st_free <= 10'($signed({1'd0, st_avail}) - tag_reserve_delta);
      sc_cap <= 12'(sc_cap_after);
      st_cap <= 10'(st_cap_after);
    end else begin
      sc_free <= grant ? (sc_avail - 12'(shared_need)) : sc_avail;
      st_free <= (grant && shared_tag) ? (st_avail - 10'd1) : st_avail;
    end
  end

  // tag free map
  rtp_tag_alloc #(
    .TAGS (TAGS)
  ) u_tag_alloc (
    .clk             (clk),
    .rst             (rst),
    .take            (grant),
    .cpl_wbank_valid (cpl_wbank_valid),
    .cpl_wbank       (cpl_wbank),
    .free_valid      (free_valid),
    .free_tag        (free_tag),
    .tag_ok          (tag_ok),
    .pick_tag        (pick_tag)
  );

  // The context is written at the decision edge, one edge before the grant
  // leaves, because the decision cycle is the one whose write-back bank is
  // known. A request that is not granted writes the context of a free tag,
  // which no completion reads.
  assign alloc_we = is_request && tag_ok;
  assign alloc_tag = pick_tag;
  assign alloc_ctx = {1'b0, shared_tag, len3, shared_need, credits3,
                      req3[REQ_STAG_LSB +: REQ_STAG_W], req3[REQ_QUEUE_LSB +: REQ_QUEUE_W], func3};

  // E6
  logic             v4;
  logic [2:0]       kind4;
  logic [6:0]       slot4;
  logic             epoch4;
  logic             spec4;
  logic [REQ_W-1:0] req4;
  logic [8:0]       tag4;
  logic             refill4;
  logic [2:0]       wake4;
  logic [6:0]       wake_count4;
  logic [16:0]      shortfall4;
  logic [15:0]      rate4;
  logic             borrow4;
  logic             cfg4;
  logic             quota_write4;
  logic             bucket_write4;
  logic [2:0]       cfg_status4;
  logic [63:0]      cfg_rdata4;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      v4 <= 1'b0;
      kind4 <= KIND_NONE;
      func4 <= '0;
      slot4 <= '0;
      epoch4 <= 1'b0;
      spec4 <= 1'b0;
      req4 <= '0;
      grant4 <= 1'b0;
      tick4 <= '0;
      tokens4 <= '0;
      count4 <= '0;
      fail_any4 <= 1'b0;
      fail_replay4 <= 1'b0;
      tag4 <= '0;
      refill4 <= 1'b0;
      wake4 <= WAKE_NOW;
      wake_count4 <= '0;
      shortfall4 <= '0;
      rate4 <= '0;
      borrow4 <= 1'b0;
      cfg4 <= 1'b0;
      quota_write4 <= 1'b0;
      bucket_write4 <= 1'b0;
      cfg_status4 <= '0;
      cfg_rdata4 <= '0;
    end else begin
      v4 <= v3;
      kind4 <= kind3;
      func4 <= func3;
      slot4 <= slot3;
      epoch4 <= epoch3;
      spec4 <= spec3;
      req4 <= req3;
      grant4 <= grant;
      tick4 <= tick3;
      tokens4 <= tokens_new;
      count4 <= grant ? {count_base[21:12] + 10'd1, count_base[11:0] + 12'(credits3)} : count_base;
      fail_any4 <= fail_any_in || (is_request && !grant);
      fail_replay4 <= fail_replay_in || ((kind3 == KIND_REPLAY) && !grant);
      tag4 <= pick_tag;
      refill4 <= refill3;
      wake4 <= wake3;
      wake_count4 <= wake_count3;
      shortfall4 <= shortfall;
      rate4 <= rate3;
      borrow4 <= bucket3[BCFG_BORROW_BIT];
      cfg4 <= cfg_here;
      quota_write4 <= quota_write;
      bucket_write4 <= bucket_write;
      cfg_status4 <= cfg_status;
      cfg_rdata4 <= cfg_rdata;
    end
  end

  assign pass4 = v4 && ((kind4 == KIND_NEW) || (kind4 == KIND_REPLAY) || (kind4 == KIND_SCRUB));

  // E7: grant port and the pass kept for forwarding
  always_ff @(posedge clk) begin
    if (rst_q) begin
      gnt_valid <= 1'b0;
      gnt_data <= '0;
      pass5 <= 1'b0;
      func5 <= '0;
      tick5 <= '0;
      tokens5 <= '0;
      count5 <= '0;
      fail_any5 <= 1'b0;
      fail_replay5 <= 1'b0;
      cop_done <= 1'b0;
      cop_status <= '0;
      cop_rdata <= '0;
    end else begin
      gnt_valid <= grant4;
      gnt_data <= {req4[REQ_LEN_LSB +: REQ_LEN_W], req4[REQ_ADDR_LSB +: REQ_ADDR_W], func4, tag4};
      pass5 <= pass4;
      func5 <= func4;
      tick5 <= tick4;
      tokens5 <= tokens4;
      count5 <= count4;
      fail_any5 <= fail_any4;
      fail_replay5 <= fail_replay4;
      cop_done <= cfg4;
      cop_status <= cfg_status4;
      cop_rdata <= cfg_rdata4;
    end
  end

  // configuration writes wake both functions of the row, one a cycle
  logic cfg_wake_second;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_wake_second <= 1'b0;
    end else begin
      cfg_wake_second <= quota_write4 || bucket_write4;
    end
  end

  // table writes, and reset values while the tables are initialized
  logic [63:0] half_mask4;
  logic        grant_we;
  logic [6:0]  grant_waddr;
  logic [63:0] grant_wdata;
  logic [63:0] grant_wmask;
  logic        state_we;
  logic [6:0]  state_waddr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic        qcfg_we;
  logic [6:0]  qcfg_waddr;
  logic [63:0] qcfg_wdata;
  logic [63:0] qcfg_wmask;
  logic        bcfg_we;
  logic [6:0]  bcfg_waddr;
  logic [63:0] bcfg_wdata;
  logic [63:0] bcfg_wmask;
  logic [31:0] quota_reset;
  logic [31:0] bucket_reset;
  logic [31:0] state_reset;

  assign half_mask4 = func4[0] ? {32'hffffffff, 32'd0} : {32'd0, 32'hffffffff};
  assign quota_reset = {RESET_CAP, 12'd0, 8'd0};
  assign bucket_reset = {6'd0, 1'b0, RESET_BURST, RESET_RATE};
  assign state_reset = {tick_now[12:0], RESET_BURST, 10'd0};

  always_comb begin
    if (init_active) begin
      grant_we = 1'b1;
      grant_waddr = init_row;
      grant_wdata = '0;
      grant_wmask = '1;
      state_we = 1'b1;
      state_waddr = init_row;
      state_wdata = {state_reset, state_reset};
      state_wmask = '1;
      qcfg_we = 1'b1;
      qcfg_waddr = init_row;
      qcfg_wdata = {quota_reset, quota_reset};
      qcfg_wmask = '1;
      bcfg_we = 1'b1;
      bcfg_waddr = init_row;
      bcfg_wdata = {bucket_reset, bucket_reset};
      bcfg_wmask = '1;
    end else begin
      grant_we = grant4;
      grant_waddr = func4[7:1];
      grant_wdata = {10'd0, count4, 10'd0, count4};
      grant_wmask = half_mask4;
      state_we = refill4;
      state_waddr = func4[7:1];
      state_wdata = {tick4, tokens4, tick4, tokens4};
      state_wmask = half_mask4;
      qcfg_we = quota_write4;
      qcfg_waddr = func4[7:1];
      qcfg_wdata = {cfg_wdata_q[31:0], cfg_wdata_q[31:0]};
      qcfg_wmask = half_mask4;
      bcfg_we = bucket_write4;
      bcfg_waddr = func4[7:1];
      bcfg_wdata = {6'd0, cfg_wdata_q[25:0], 6'd0, cfg_wdata_q[25:0]};
      bcfg_wmask = half_mask4;
    end
  end

  rtp_sram_2p u_quota_cfg (
    .clk     (clk),
    .rd_en   (v0),
    .rd_addr (func0[7:1]),
    .rd_data (quota_cfg_rdata),
    .wr_en   (qcfg_we),
    .wr_addr (qcfg_waddr),
    .wr_data (qcfg_wdata),
    .wr_mask (qcfg_wmask)
  );

  rtp_sram_2p u_quota_grant (
    .clk     (clk),
    .rd_en   (v0),
    .rd_addr (func0[7:1]),
    .rd_data (quota_grant_rdata),
    .wr_en   (grant_we),
    .wr_addr (grant_waddr),
    .wr_data (grant_wdata),
    .wr_mask (grant_wmask)
  );

  rtp_sram_2p u_quota_relcopy (
    .clk     (clk),
    .rd_en   (v0),
    .rd_addr (func0[7:1]),
    .rd_data (relcopy_rdata),
    .wr_en   (relcopy_we),
    .wr_addr (relcopy_waddr),
    .wr_data (relcopy_wdata),
    .wr_mask (relcopy_wmask)
  );

  rtp_sram_2p u_bucket_cfg (
    .clk     (clk),
    .rd_en   (v0),
    .rd_addr (func0[7:1]),
    .rd_data (bucket_cfg_rdata),
    .wr_en   (bcfg_we),
    .wr_addr (bcfg_waddr),
    .wr_data (bcfg_wdata),
    .wr_mask (bcfg_wmask)
  );

  rtp_sram_2p u_bucket_state (
    .clk     (clk),
    .rd_en   (v0),
    .rd_addr (func0[7:1]),
    .rd_data (bucket_state_rdata),
    .wr_en   (state_we),
    .wr_addr (state_waddr),
    .wr_data (state_wdata),
    .wr_mask (state_wmask)
  );

  // deferred store
  rtp_defer u_defer (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .init_active     (init_active),
    .init_row        (init_row),
    .sel_valid       (sel_valid),
    .sel_port        (sel_port),
    .port_slot_free  (port_slot_free),
    .new_slot        (new_slot),
    .probe_func      (probe_func),
    .probe_busy      (probe_busy),
    .rp_want         (rp_want),
    .rp_launch       (rp_launch),
    .rp_func         (rp_func),
    .rp_slot         (rp_slot),
    .rp_epoch        (rp_epoch),
    .rp_spec         (rp_spec),
    .rp_req          (rp_req),
    .oc_valid        (v4 && ((kind4 == KIND_NEW) || (kind4 == KIND_REPLAY))),
    .oc_replay       (kind4 == KIND_REPLAY),
    .oc_epoch        (epoch4),
    .oc_spec         (spec4),
    .oc_func         (func4),
    .oc_slot         (slot4),
    .oc_req          (req4),
    .oc_grant        (grant4),
    .oc_wake         (wake4),
    .oc_count        (wake_count4),
    .oc_shortfall    (shortfall4),
    .oc_rate         (rate4),
    .oc_stamp        (tick4),
    .oc_borrow       (borrow4),
    .cw_valid        (quota_write4 || bucket_write4 || cfg_wake_second),
    .cw_func         (cfg_wake_second ? (func5 ^ 8'd1) : func4),
    .pool            (pool),
    .tick_now        (tick_now[12:0]),
    .rel_valid       (rel_valid),
    .rel_func        (rel_func),
    .rel_credits     (rel_credits),
    .rel_shared_credit (rel_valid && (rel_shared_credits != '0)),
    .rel_shared_tag  (rel_valid && rel_shared_tag),
    .sc_free         (sc_free),
    .st_free         (st_free),
    .blk_credit      (blk_credit),
    .blk_credit_func (blk_credit_func),
    .blk_credit_amount (blk_credit_amount),
    .blk_tag         (blk_tag),
    .blk_tag_func    (blk_tag_func),
    .blk_borrow      (blk_borrow),
    .blk_borrow_func (blk_borrow_func)
  );

endmodule
