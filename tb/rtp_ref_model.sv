// Reference model of rtp_top

`timescale 1ns/1ps

package rtp_ref_pkg;

  // block sizes at the default parameters
  localparam int PORTS = 8;
  localparam int FUNCS = 256;
  localparam int TAGS = 512;
  localparam int TAG_SPACE = 1024;
  localparam int CREDITS = 2048;
  localparam int DRAIN_CYCLES = 4096;
  localparam int MIN_SHARED_CREDITS = 321;

  // table reset values
  localparam int RESET_CAP = 2048;
  localparam int RESET_RATE = 16'hffff;
  localparam int RESET_BURST = 511;
  localparam int RESET_WEIGHT = 4096;

  // Credits and tags released by a header accepted at edge n count for a
  // grant sampled at edge n + 6 or later.
  localparam int RELEASE_EDGES = 6;

  // A pool read made this close to a grant or release is checked as a bound,
  // because the port does not show the edge of its admission slot.
  localparam int AMBIGUOUS_CYCLES = 24;

  // The decision's tick count can run one tick ahead of the bench's own and
  // a grant reaches the port a few cycles after its decision.
  localparam int SLACK_TICKS = 2;

  typedef struct {
    int port;
    int func;
    int queue;
    longint unsigned addr;
    int len;
    int stag;
    longint accepted;
  } request_t;

  typedef struct {
    longint due;
    logic [49:0] data;
    logic [47:0] hdr;
  } ret_t;

  typedef struct {
    longint due;
    int func;
    int credits;
    int shared_credits;
    bit tag_freed;
    bit shared_tag;
  } release_t;

  typedef struct {
    logic [63:0] hdr;
    logic [63:0] data;
    int beats;
    int want;
    longint accepted;
    int status_a;
    logic [63:0] rdata_a;
  } cfg_t;

  class rtp_ref_model;

    // run state
    longint now;
    int errors;
    int max_errors;
    bit first_grant_seen;

    // configuration mirror
    int rtags[FUNCS];
    int rcred[FUNCS];
    int cap[FUNCS];
    int rate[FUNCS];
    int burst[FUNCS];
    bit borrow[FUNCS];
    int weight[PORTS];
    longint pool_cap;
    int sum_rcred;
    int sum_rtags;

    // status counters
    longint counter[3];
    longint last_bad[3];
    longint bad_cycles[3][$];

    // requests accepted and not yet granted
    request_t pending[longint unsigned];
    longint unsigned order_q[FUNCS * PORTS][$];
    int pending_func[FUNCS];

    // tag contexts
    bit busy[TAG_SPACE];
    int t_func[TAG_SPACE];
    int t_queue[TAG_SPACE];
    int t_stag[TAG_SPACE];
    int t_held[TAG_SPACE];
    int t_shared[TAG_SPACE];
    int t_bytes[TAG_SPACE];
    bit t_shared_tag[TAG_SPACE];
    release_t release_q[$];

    // in-use counts
    int use_cred[FUNCS];
    int use_tags[FUNCS];
    int shared_cred_held;
    int shared_tags_held;
    int outstanding;

    // token buckets
    longint level[FUNCS];
    longint overflow[FUNCS];
    longint pool;
    longint ticks;

    // activity stamps
    longint last_activity;

    // expected completion returns and configuration responses
    ret_t ret_q[$];
    cfg_t cfg_q[$];
    bit rsp_data_due;
    logic [63:0] rsp_data_expected;
    logic [63:0] rsp_data_alternate;
    int rsp_mode;
    int rsp_counter;
    longint rsp_since;
    int responses;

    // statistics
    longint grants;
    longint completions;
    longint latency_max;

    function new();
      max_errors = 20;
      errors = 0;
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // Reset

    function void reset_core(longint cycle);
      now = cycle;
      first_grant_seen = 0;
      for (int f = 0; f < FUNCS; f++) begin
        rtags[f] = 0;
        rcred[f] = 0;
        cap[f] = RESET_CAP;
        rate[f] = RESET_RATE;
        burst[f] = RESET_BURST;
        borrow[f] = 0;
        use_cred[f] = 0;
        use_tags[f] = 0;
        level[f] = longint'(RESET_BURST) * 64 * 16;
        overflow[f] = 0;
        pending_func[f] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        weight[p] = RESET_WEIGHT;
      pool_cap = 0;
      pool = 0;
      sum_rcred = 0;
      sum_rtags = 0;
      for (int i = 0; i < 3; i++) begin
        counter[i] = 0;
        last_bad[i] = -1000;
        bad_cycles[i].delete();
      end
      pending.delete();
      for (int k = 0; k < FUNCS * PORTS; k++)
        order_q[k].delete();
      for (int t = 0; t < TAG_SPACE; t++)
        busy[t] = 0;
      release_q.delete();
      shared_cred_held = 0;
      shared_tags_held = 0;
      outstanding = 0;
      ret_q.delete();
      cfg_q.delete();
      rsp_data_due = 0;
      last_activity = cycle;
    endfunction

    // Time reference

    // Refill every bucket by one tick, so that each bucket holds its tokens
    // no later than the block's lazy refill gives them. The overflow is kept
    // for its function and not passed to the pool here. The block passes it
    // only when it refills that bucket, which can come after a draw has made
    // room in a pool that an eager refill would have found full.
    function void tick();
      longint top;
      ticks++;
      for (int f = 0; f < FUNCS; f++) begin
        top = longint'(burst[f]) * 1024;
        level[f] += rate[f];
        if (level[f] > top) begin
          overflow[f] += level[f] - top;
          level[f] = top;
        end
      end
    endfunction

    function void count_bad(int index, longint cycle);
      if (counter[index] < 64'hffffffff)
        counter[index]++;
      last_bad[index] = cycle;
      bad_cycles[index].push_back(cycle);
      if (bad_cycles[index].size() > 256)
        void'(bad_cycles[index].pop_front());
    endfunction

    // Requests

    function bit idle();
      return pending.num() == 0 && outstanding == 0 && ret_q.size() == 0 && release_q.size() == 0 &&
             cfg_q.size() == 0 && !rsp_data_due;
    endfunction

    function void request(int port, logic [111:0] data, longint cycle);
      request_t r;
      now = cycle;
      r.port = port;
      r.func = data[111:104];
      r.queue = data[103:93];
      r.addr = data[92:29];
      r.len = data[28:16];
      r.stag = data[15:0];
      r.accepted = cycle;
      if (r.len == 0 || r.len > 4096) begin
        count_bad(2, cycle);
        return;
      end
      if (pending.exists(r.addr)) begin
        fail($sformatf("bench reused address %h while it is pending", r.addr));
        return;
      end
      pending[r.addr] = r;
      order_q[r.func * PORTS + port].push_back(r.addr);
      pending_func[r.func]++;
    endfunction

    // Apply the releases that a grant sampled at this edge may use
    function void advance(longint cycle);
      release_t e;
      now = cycle;
      while (release_q.size() > 0 && release_q[0].due <= cycle) begin
        e = release_q.pop_front();
        use_cred[e.func] -= e.credits;
        shared_cred_held -= e.shared_credits;
        if (e.tag_freed) begin
          use_tags[e.func]--;
          if (e.shared_tag)
            shared_tags_held--;
        end
        last_activity = cycle;
      end
    endfunction

    // Grants

    function int shared_cred_capacity();
      return CREDITS - sum_rcred;
    endfunction

    function int shared_tag_capacity();
      return TAGS - sum_rtags;
    endfunction

    function void grant(logic [93:0] data, longint cycle);
      int tag;
      int func;
      longint unsigned addr;
      int len;
      int need;
      int key;
      int reserved_part;
      int shared_part;
      bit shared_tag;
      longint need_tokens;
      longint slack;
      longint own;
      longint rest;
      longint top;
      longint lead;
      longint reach;
      longint taken;
      request_t r;

      advance(cycle);
      tag = data[8:0];
      func = data[16:9];
      addr = data[80:17];
      len = data[93:81];
      grants++;

      // match a pending request
      if (!pending.exists(addr)) begin
        fail($sformatf("grant of tag %0d func %0d len %0d addr %h matches no pending request", tag, func, len, addr));
        return;
      end
      r = pending[addr];
      if (func != r.func || len != r.len)
        fail($sformatf("grant addr %h carries func %0d len %0d, request had func %0d len %0d", addr, func, len, r.func, r.len));
      key = r.func * PORTS + r.port;
      if (order_q[key].size() == 0 || order_q[key][0] != addr)
        fail($sformatf("func %0d port %0d granted addr %h ahead of older addr %h", r.func, r.port, addr,
                       order_q[key].size() > 0 ? order_q[key][0] : 64'h0));
      for (int i = 0; i < order_q[key].size(); i++)
        if (order_q[key][i] == addr) begin
          order_q[key].delete(i);
          break;
        end
      pending.delete(addr);
      pending_func[r.func]--;
      if (cycle - r.accepted > latency_max)
        latency_max = cycle - r.accepted;
      func = r.func;
      len = r.len;

      // tag must be free and in range
      if (tag >= TAGS) begin
        fail($sformatf("grant carries tag %0d, beyond %0d", tag, TAGS));
        return;
      end
      if (busy[tag]) begin
        fail($sformatf("tag %0d granted to func %0d while outstanding for func %0d", tag, func, t_func[tag]));
        free_tag(tag);
        advance_all();
      end

      // credits, reserved part first
      need = (len + 63) / 64;
      reserved_part = rcred[func] - use_cred[func];
      if (reserved_part < 0)
        reserved_part = 0;
      if (reserved_part > need)
        reserved_part = need;
      shared_part = need - reserved_part;
      if (use_cred[func] + need > rcred[func] + cap[func])
        fail($sformatf("func %0d granted %0d credits with %0d in use, above reservation %0d plus cap %0d",
                       func, need, use_cred[func], rcred[func], cap[func]));
      if (shared_cred_held + shared_part > shared_cred_capacity())
        fail($sformatf("func %0d drew %0d shared credits with %0d of %0d held", func, shared_part,
                       shared_cred_held, shared_cred_capacity()));

      // tags, reserved first
      shared_tag = use_tags[func] >= rtags[func];
      if (shared_tag && shared_tags_held + 1 > shared_tag_capacity())
        fail($sformatf("func %0d drew a shared tag with %0d of %0d held", func, shared_tags_held, shared_tag_capacity()));

      // pass the kept overflow to the pool
      // A grant is the one refill that the ports show. Its decision can count
      // one tick more than the bench, so that tick's overflow is passed too,
      // or up to SLACK_TICKS fewer, so the overflow of those ticks stays kept.
      top = longint'(burst[func]) * 1024;
      lead = level[func] + rate[func] - top;
      if (lead < 0)
        lead = 0;
      pool += overflow[func] + lead;
      if (pool > pool_cap)
        pool = pool_cap;
      if (overflow[func] > longint'(rate[func]) * SLACK_TICKS)
        overflow[func] = longint'(rate[func]) * SLACK_TICKS;

      // tokens
      need_tokens = longint'(len) * 16;
      slack = longint'(rate[func]) * SLACK_TICKS;
      if (!borrow[func]) begin
        if (level[func] - need_tokens < -slack)
          fail($sformatf("func %0d granted %0d bytes with %0d tokens in its bucket", func, len, level[func]));
        level[func] -= need_tokens;
      end else begin
        // The overflow kept by other functions can reach the pool at refills
        // that the ports do not show. The borrower's own cannot, because a
        // bucket that overflowed since its last grant holds its burst, and a
        // burst covers any read.
        own = level[func] > 0 ? level[func] : 0;
        reach = pool;
        for (int f = 0; f < FUNCS; f++)
          if (f != func)
            reach += overflow[f];
        if (reach > pool_cap)
          reach = pool_cap;
        if (own + reach + slack < need_tokens)
          fail($sformatf("func %0d granted %0d bytes with %0d tokens and %0d in the borrow pool", func, len, level[func], reach));

        // A draw beyond the pool takes overflow that other functions still
        // keep, and leaves the pool negative by that amount.
        if (own >= need_tokens) begin
          level[func] -= need_tokens;
        end else begin
          rest = need_tokens - own;
          taken = reach > rest ? rest : (reach > 0 ? reach : 0);
          pool -= taken;
          level[func] -= own + rest - taken;
        end
      end

      // record the context
      busy[tag] = 1;
      t_func[tag] = func;
      t_queue[tag] = r.queue;
      t_stag[tag] = r.stag;
      t_held[tag] = need;
      t_shared[tag] = shared_part;
      t_bytes[tag] = len;
      t_shared_tag[tag] = shared_tag;
      use_cred[func] += need;
      use_tags[func]++;
      shared_cred_held += shared_part;
      if (shared_tag)
        shared_tags_held++;
      outstanding++;
      last_activity = cycle;
      first_grant_seen = 1;
    endfunction

    // Shared credits are returned before reserved ones
    function void release_tag(int tag, int credits, bit ends);
      release_t e;
      e.due = now + RELEASE_EDGES;
      e.func = t_func[tag];
      e.credits = credits;
      e.shared_credits = credits < t_shared[tag] ? credits : t_shared[tag];
      e.tag_freed = ends;
      e.shared_tag = t_shared_tag[tag];
      t_shared[tag] -= e.shared_credits;
      t_held[tag] -= credits;
      release_q.push_back(e);
      last_activity = now;
    endfunction

    function void free_tag(int tag);
      release_tag(tag, t_held[tag], 1);
      busy[tag] = 0;
      outstanding--;
    endfunction

    function void advance_all();
      advance(now + RELEASE_EDGES);
    endfunction

    // Completions

    function void completion(logic [47:0] hdr, longint cycle);
      ret_t e;
      int tag;
      int bytes;
      int status;
      int left;
      int keep;
      now = cycle;
      tag = hdr[9:0];
      bytes = hdr[22:10];
      status = hdr[25:23];
      completions++;
      last_activity = cycle;
      e.due = cycle + 5;
      e.hdr = hdr;
      e.data = '0;
      e.data[47:35] = bytes[12:0];
      if (!first_grant_seen) begin
        e.data[49] = 1;
        e.data[48] = 1;
        count_bad(0, cycle);
      end else if (tag >= TAGS || !busy[tag]) begin
        e.data[49] = 1;
        e.data[48] = 1;
        count_bad(1, cycle);
      end else begin
        e.data[7:0] = t_func[tag];
        e.data[18:8] = t_queue[tag];
        e.data[34:19] = t_stag[tag];
        if (status != 0) begin
          e.data[49] = 1;
          e.data[48] = 1;
          free_tag(tag);
        end else begin
          left = t_bytes[tag] - bytes;
          t_bytes[tag] = left;
          if (left <= 0) begin
            e.data[48] = 1;
            free_tag(tag);
          end else begin
            keep = (left + 63) / 64;
            if (keep < t_held[tag])
              release_tag(tag, t_held[tag] - keep, 0);
          end
        end
      end
      ret_q.push_back(e);
    endfunction

    // Check the completion return port in one cycle
    function void check_return(logic valid, logic [49:0] data, longint cycle);
      ret_t e;
      now = cycle;
      if (ret_q.size() > 0 && ret_q[0].due < cycle) begin
        fail($sformatf("completion return for header %h (accepted at %0d) missing", ret_q[0].hdr, ret_q[0].due - 5));
        void'(ret_q.pop_front());
      end
      if (ret_q.size() > 0 && ret_q[0].due == cycle) begin
        e = ret_q.pop_front();
        if (valid !== 1'b1)
          fail($sformatf("completion return for header %h (accepted at %0d) missing", e.hdr, e.due - 5));
        else if (data !== e.data)
          fail($sformatf("completion return %h for header %h, expected %h", data, e.hdr, e.data));
      end else if (valid !== 1'b0) begin
        fail($sformatf("unexpected completion return valid=%b data %h", valid, data));
      end
    endfunction

    // Configuration

    function void predict_cfg(logic [63:0] hdr, logic [63:0] data, int beats, output int status, output logic [63:0] rdata);
      int opcode;
      int table_id;
      int index;
      int func;
      int new_rtags;
      int new_rcred;
      int new_cap;
      int limit;
      opcode = hdr[63:60];
      table_id = hdr[59:56];
      index = hdr[15:0];
      rdata = '0;
      status = 0;
      case (table_id)
        0, 1: limit = FUNCS;
        2: limit = PORTS;
        3: limit = 2;
        4: limit = 3;
        default: limit = 0;
      endcase
      if (opcode != 1 && opcode != 2) begin
        status = 1;
        return;
      end
      if (table_id > 4 || index >= limit || hdr[55:48] != 0 || hdr[31:16] != 0) begin
        status = 1;
        return;
      end
      if ((opcode == 1 && beats != 1) || (opcode == 2 && beats != 2)) begin
        status = 1;
        return;
      end

      // reads
      if (opcode == 1) begin
        case (table_id)
          0: rdata = {32'h0, cap[index][11:0], rcred[index][11:0], rtags[index][7:0]};
          1: rdata = {38'h0, borrow[index], burst[index][8:0], rate[index][15:0]};
          2: rdata = {48'h0, weight[index][15:0]};
          3: begin
            if (index == 0)
              rdata = {44'h0, pool_cap[19:0]};
            else
              rdata = {32'(shared_cred_capacity()), 6'h0, 10'(shared_tag_capacity() - shared_tags_held),
                       4'h0, 12'(shared_cred_capacity() - shared_cred_held)};
          end
          default: rdata = {32'h0, counter[index][31:0]};
        endcase
        return;
      end

      // writes
      case (table_id)
        0: if (data[63:32] != 0) status = 1;
        1: if (data[63:26] != 0) status = 1;
        2: if (data[63:16] != 0) status = 1;
        3: if (index == 0 && data[63:20] != 0) status = 1;
        default: ;
      endcase
      if (status != 0)
        return;
      if (table_id == 4 || (table_id == 3 && index == 1)) begin
        status = 4;
        return;
      end
      case (table_id)
        0: begin
          func = index;
          new_rtags = data[7:0];
          new_rcred = data[19:8];
          new_cap = data[31:20];
          if (new_rcred + new_cap < 64)
            status = 2;
          else if (use_cred[func] != 0 || use_tags[func] != 0)
            status = 3;
          else if (new_rcred > rcred[func] && new_rcred - rcred[func] > shared_cred_capacity() - shared_cred_held)
            status = 2;
          else if (new_rtags > rtags[func] && new_rtags - rtags[func] > shared_tag_capacity() - shared_tags_held)
            status = 2;
          else if (CREDITS - (sum_rcred - rcred[func] + new_rcred) < MIN_SHARED_CREDITS)
            status = 2;
          else if (TAGS - (sum_rtags - rtags[func] + new_rtags) < 1)
            status = 2;
        end
        1: if (data[15:0] == 0 || data[24:16] < 64) status = 2;
        2: if (data[15:0] < 4096) status = 2;
        default: ;
      endcase
    endfunction

    function void apply_cfg(logic [63:0] hdr, logic [63:0] data);
      int table_id;
      int index;
      table_id = hdr[59:56];
      index = hdr[15:0];
      case (table_id)
        0: begin
          sum_rcred += int'(data[19:8]) - rcred[index];
          sum_rtags += int'(data[7:0]) - rtags[index];
          rtags[index] = data[7:0];
          rcred[index] = data[19:8];
          cap[index] = data[31:20];

          // A grant decided after the write's slot may be sampled before
          // its response, so the over-commit is checked here as well.
          if (shared_cred_held > shared_cred_capacity())
            fail($sformatf("reservation of func %0d leaves %0d shared credits held of a capacity of %0d",
                           index, shared_cred_held, shared_cred_capacity()));
          if (shared_tags_held > shared_tag_capacity())
            fail($sformatf("reservation of func %0d leaves %0d shared tags held of a capacity of %0d",
                           index, shared_tags_held, shared_tag_capacity()));
        end
        1: begin
          rate[index] = data[15:0];
          burst[index] = data[24:16];
          borrow[index] = data[25];
        end
        2: weight[index] = data[15:0];
        3: begin
          pool_cap = data[19:0];
          if (pool > pool_cap)
            pool = pool_cap;
        end
        default: ;
      endcase
    endfunction

    function void cfg_request(logic [63:0] hdr, logic [63:0] data, int beats, int want, longint cycle);
      cfg_t c;
      advance(cycle);
      c.hdr = hdr;
      c.data = data;
      c.beats = beats;
      c.want = want;
      c.accepted = cycle;
      predict_cfg(hdr, data, beats, c.status_a, c.rdata_a);
      if (want >= 0 && c.status_a != want)
        fail($sformatf("configuration %h/%h: model gives status %0d where the test expects %0d", hdr, data, c.status_a, want));
      cfg_q.push_back(c);
    endfunction

    // A value that traffic moves is only bounded while traffic runs
    function bit pool_read_exact(longint since);
      return now - last_activity >= AMBIGUOUS_CYCLES && since - last_activity >= AMBIGUOUS_CYCLES;
    endfunction

    function longint counter_before(int index, longint cycle);
      longint value;
      value = counter[index];
      for (int i = bad_cycles[index].size() - 1; i >= 0; i--)
        if (bad_cycles[index][i] >= cycle)
          value--;
      return value;
    endfunction

    function void cfg_response(logic [63:0] beat, logic last, longint cycle);
      cfg_t c;
      int status_b;
      logic [63:0] rdata_b;
      int got;
      longint low;
      advance(cycle);

      // data beat of a read
      if (rsp_data_due) begin
        rsp_data_due = 0;
        if (last !== 1'b1)
          fail("read response data beat without last");
        case (rsp_mode)
          1: check_pool_loose(beat);
          2: begin
            low = counter_before(rsp_counter, rsp_since - 4 * AMBIGUOUS_CYCLES);
            if (beat[63:32] != 0 || beat[31:0] < low[31:0] || beat[31:0] > counter[rsp_counter][31:0])
              fail($sformatf("counter %0d reads %0d, expected %0d to %0d", rsp_counter, beat, low, counter[rsp_counter]));
          end
          default:
            if (beat !== rsp_data_expected && beat !== rsp_data_alternate)
              fail($sformatf("read response data %h, expected %h", beat, rsp_data_expected));
        endcase
        return;
      end

      if (cfg_q.size() == 0) begin
        fail($sformatf("configuration response %h with no request", beat));
        return;
      end
      c = cfg_q.pop_front();
      responses++;
      predict_cfg(c.hdr, c.data, c.beats, status_b, rdata_b);
      got = beat[55:48];
      if (beat[63:56] !== c.hdr[63:56] || beat[47:32] !== c.hdr[47:32] || beat[15:0] !== c.hdr[15:0] || beat[31:16] !== 16'h0)
        fail($sformatf("configuration response header %h does not echo request %h", beat, c.hdr));
      if (got != c.status_a && got != status_b)
        fail($sformatf("configuration %h/%h got status %0d, expected %0d", c.hdr, c.data, got, c.status_a));
      if (c.want >= 0 && got != c.want)
        fail($sformatf("configuration %h/%h got status %0d, the test expects %0d", c.hdr, c.data, got, c.want));

      if (got == 0 && c.hdr[63:60] == 1) begin
        if (last !== 1'b0)
          fail("read response header beat carries last");
        rsp_data_due = 1;
        rsp_data_expected = c.rdata_a;
        rsp_data_alternate = rdata_b;
        rsp_mode = 0;
        if (c.hdr[59:56] == 3 && c.hdr[15:0] == 1 && !pool_read_exact(c.accepted))
          rsp_mode = 1;
        if (c.hdr[59:56] == 4 && c.hdr[15:0] < 3) begin
          rsp_mode = 2;
          rsp_counter = c.hdr[1:0];
          rsp_since = c.accepted;
        end
      end else begin
        if (last !== 1'b1)
          fail("response without data beat lacks last");
        if (got == 0 && c.hdr[63:60] == 2)
          apply_cfg(c.hdr, c.data);
      end
    endfunction

    function void check_pool_loose(logic [63:0] beat);
      if (beat[63:32] != 32'(shared_cred_capacity()))
        fail($sformatf("pool reports capacity %0d, expected %0d", beat[63:32], shared_cred_capacity()));
      if (beat[11:0] > shared_cred_capacity())
        fail($sformatf("pool reports %0d free shared credits of %0d", beat[11:0], shared_cred_capacity()));
      if (beat[25:16] > shared_tag_capacity())
        fail($sformatf("pool reports %0d free shared tags of %0d", beat[25:16], shared_tag_capacity()));
    endfunction

    // End of run

    function void final_check();
      if (pending.num() != 0)
        fail($sformatf("%0d requests were never granted", pending.num()));
      if (outstanding != 0)
        fail($sformatf("%0d tags still outstanding", outstanding));
      if (ret_q.size() != 0)
        fail($sformatf("%0d completion returns still due", ret_q.size()));
      if (cfg_q.size() != 0 || rsp_data_due)
        fail($sformatf("%0d configuration responses still due", cfg_q.size()));
    endfunction

  endclass

endpackage
