-- Admission pipeline, cycle by cycle

const
  -- configuration, changed by the Makefile for the bucket run
  RATED: 0;
  TAG_RESERVE: 1;
  CAP1: 3;
  TAGS: 3;

  -- the hold keeps a shared tag as well as its part
  HOLD_TAGS: 1;

  -- the design's hold pointer and miss count, set by the Makefile's pointer runs
  POINTER: 0;
  MISS_HOLD: 1;

  FUNCS: 2;
  PORTS: 2;
  PORT1_LEN: 1;
  BANKS: 2;
  POOL: 3;
  MAXLEN: 2;
  BURST: 2;
  RATE: 1;
  LAGMAX: 2;
  REFLAGMAX: 3;
  STRICT: 2;
  SHARED_TAGS: TAGS - TAG_RESERVE;
  SOURCES: 1 + 2 * FUNCS + PORTS * FUNCS * MAXLEN;
  COMPLETIONS: 2 * TAGS;

type
  func_t: 0..FUNCS-1;
  holder_t: 0..FUNCS;
  slot_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  bank_t: 0..BANKS-1;
  len_t: 1..MAXLEN;
  credit_t: 0..POOL;
  used_t: 0..CAP1;
  token_t: 0..BURST;
  lag_t: 0..LAGMAX;
  count_t: 0..PORTS;

  slot_state_t: enum { SLOT_FREE, SLOT_NEW, SLOT_LISTED, SLOT_REPLAYING };
  list_state_t: enum { LIST_IDLE, LIST_WAITING, LIST_STREAMING };
  wait_kind_t: enum { WAIT_NOW, WAIT_OWN, WAIT_TICK, WAIT_CREDIT, WAIT_TAG };
  tag_state_t: enum { TAG_FREE, TAG_OUT, TAG_CLOSING };

  request_t: record
    func: func_t;
    len: len_t;
    seq: count_t;
  end;

  -- A0 holds the slot only, A1 adds the table reads, R the refill
  stage_t: record
    valid: boolean;
    slot: slot_t;
    replay: boolean;
    spec: boolean;
    killed: boolean;
    used: used_t;
    tokens: token_t;
    table_elapsed: lag_t;
    forward_elapsed: 0..1;
    elapsed: lag_t;
    sample_lag: 0..1;
  end;

  -- A2 decision register
  decision_t: record
    valid: boolean;
    func: func_t;
    granted: boolean;
    tag: tag_t;
    used: used_t;
    tokens: token_t;
  end;

  -- completion at C2, applied at the next edge (C3)
  completion_t: record
    valid: boolean;
    tag: tag_t;
    func: func_t;
    credits: credit_t;
    last: boolean;
  end;

  context_t: record
    func: func_t;
    held: credit_t;
    shared_tag: boolean;
  end;

var
  -- slots and requests
  slot_state: array [slot_t] of slot_state_t;
  request: array [slot_t] of request_t;
  waiting: array [func_t] of count_t;

  -- pipeline registers
  a0: stage_t;
  a1: stage_t;
  refill: stage_t;
  a2: decision_t;
  completion: completion_t;

  -- tables
  used: array [func_t] of used_t;
  tokens: array [func_t] of token_t;
  lag: array [func_t] of lag_t;
  shared_free: credit_t;
  shared_tags: 0..SHARED_TAGS;
  tag_state: array [tag_t] of tag_state_t;
  context: array [tag_t] of context_t;
  candidate: array [bank_t] of tag_t;
  candidate_valid: array [bank_t] of boolean;

  -- deferred lists and head records
  list_state: array [func_t] of list_state_t;
  list_slot: array [func_t] of array [0..PORTS-1] of slot_t;
  list_count: array [func_t] of count_t;
  list_next: array [func_t] of count_t;
  wait_kind: array [func_t] of wait_kind_t;
  misses: array [func_t] of 0..MISS_HOLD;

  -- one head holds both shared pools, FUNCS when free
  holder: holder_t;
  hold_part: 0..MAXLEN;
  hold_misses: 0..STRICT;
  hold_pointer: slot_t;

  -- reference bucket, in sample order
  reference_tokens: array [func_t] of token_t;
  reference_lag: array [func_t] of 0..REFLAGMAX;

function bank(t: tag_t): bank_t;
begin
  return t % BANKS;
end;

-- quotas: function 0 may reserve tags, function 1 may have the larger cap
function cap(f: func_t): used_t;
begin
  if f = 0 then return 2; else return CAP1; endif;
end;

function reserved_tags(f: func_t): 0..TAG_RESERVE;
begin
  if f = 0 then return TAG_RESERVE; else return 0; endif;
end;

-- only function 0 can have a rate limit, function 1's bucket stays full
function limited(f: func_t): boolean;
begin
  return f < RATED;
end;

-- port 0 carries function 0 only, port 1 carries both
function carries(p: slot_t; f: func_t; len: len_t): boolean;
begin
  return (p = 1 | f = 0) & (p = 0 | len <= PORT1_LEN);
end;

function held(f: func_t): 0..TAGS*MAXLEN;
var total: 0..TAGS*MAXLEN;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE & context[t].func = f then
      total := total + context[t].held;
    endif;
  endfor;
  return total;
end;

function tags_held(f: func_t): 0..TAGS;
var total: 0..TAGS;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE & context[t].func = f then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function shared_tags_held(): 0..TAGS;
var total: 0..TAGS;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE & context[t].shared_tag then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function refilled(base: token_t; elapsed: 0..REFLAGMAX): token_t;
begin
  if base + RATE * elapsed >= BURST then return BURST; endif;
  return base + RATE * elapsed;
end;

function head_len(f: func_t): len_t;
begin
  return request[list_slot[f][0]].len;
end;

-- the head of f has a replay between A0 and the decision
function head_in_flight(f: func_t): boolean;
begin
  return list_count[f] > 0 & slot_state[list_slot[f][0]] = SLOT_REPLAYING;
end;

-- the head waits for a speculative replay and has none in flight
function speculative(f: func_t): boolean;
begin
  if list_state[f] != LIST_WAITING | list_count[f] = 0 then return false; endif;
  -- the held head goes again once its last replay is decided
  if holder = f then
    return slot_state[list_slot[f][0]] = SLOT_LISTED;
  endif;
  return slot_state[list_slot[f][0]] = SLOT_LISTED
       & (wait_kind[f] = WAIT_CREDIT | wait_kind[f] = WAIT_TAG
          | (wait_kind[f] = WAIT_NOW & list_count[f] = 1));
end;

-- the head in slot s waits and has missed enough to take the hold
function starved(s: slot_t): boolean;
var f: func_t;
begin
  if slot_state[s] = SLOT_FREE | slot_state[s] = SLOT_NEW then return false; endif;
  f := request[s].func;
  return list_state[f] = LIST_WAITING & list_slot[f][0] = s & misses[f] = MISS_HOLD;
end;

function wake_ready(f: func_t): boolean;
begin
  if slot_state[list_slot[f][0]] != SLOT_LISTED then return false; endif;
  switch wait_kind[f]
  case WAIT_OWN: return used[f] + head_len(f) <= cap(f);
  case WAIT_TICK: return refilled(tokens[f], lag[f]) >= head_len(f);
  case WAIT_NOW: return list_count[f] > 1 & holder != f;
  else return false;
  endswitch;
end;

-- the hold keeps its part while its head is in flight, and always once strict
function hold_on(f: func_t): boolean;
begin
  return holder != FUNCS & holder != f
       & (head_in_flight(holder) | hold_misses = STRICT);
end;

function hold_keeps(kind: wait_kind_t): boolean;
begin
  return kind = WAIT_CREDIT | (kind = WAIT_TAG & HOLD_TAGS = 1);
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure append(f: func_t; s: slot_t);
begin
  list_slot[f][list_count[f]] := s;
  list_count[f] := list_count[f] + 1;
end;

procedure pop_head(f: func_t);
begin
  for i: 0..PORTS-2 do
    if i + 1 < list_count[f] then
      list_slot[f][i] := list_slot[f][i + 1];
    endif;
  endfor;
  list_count[f] := list_count[f] - 1;
  undefine list_slot[f][list_count[f]];
  if list_next[f] > 0 then list_next[f] := list_next[f] - 1; endif;
  if list_count[f] = 0 then
    list_state[f] := LIST_IDLE;
    list_next[f] := 0;
    undefine wait_kind[f];
    misses[f] := 0;
  endif;
end;

procedure kill_younger(f: func_t; var stage: stage_t);
begin
  if stage.valid then
    if request[stage.slot].func = f then
      stage.killed := true;
    endif;
  endif;
end;

procedure end_hold(f: func_t);
begin
  if holder = f then
    holder := FUNCS;
    hold_part := 0;
    hold_misses := 0;
  endif;
end;

startstate "reset"
begin
  for s: slot_t do
    slot_state[s] := SLOT_FREE;
    undefine request[s];
  endfor;
  for f: func_t do
    waiting[f] := 0;
    used[f] := 0;
    tokens[f] := BURST;
    lag[f] := LAGMAX;
    list_state[f] := LIST_IDLE;
    undefine list_slot[f];
    list_count[f] := 0;
    list_next[f] := 0;
    undefine wait_kind[f];
    misses[f] := 0;
    reference_tokens[f] := BURST;
    reference_lag[f] := REFLAGMAX;
  endfor;
  shared_free := POOL;
  shared_tags := SHARED_TAGS;
  for t: tag_t do
    tag_state[t] := TAG_FREE;
    undefine context[t];
  endfor;
  for b: bank_t do
    candidate[b] := b;
    candidate_valid[b] := true;
  endfor;
  holder := FUNCS;
  hold_part := 0;
  hold_misses := 0;
  hold_pointer := 0;
  clear_stage(a0);
  clear_stage(a1);
  clear_stage(refill);
  undefine a2;
  a2.valid := false;
  undefine completion;
  completion.valid := false;
end;

-- One rule firing is one clock cycle. The source loads A0 (bubble, stream
-- replay of a function, speculative replay of a head, or a new request on a
-- port), a completion may reach C2, and a tick may arrive. Ticks are offered
-- only with a rate limit, since they change nothing else.
ruleset source: 0..SOURCES-1; arrival: 0..COMPLETIONS; ticks: 0..RATED do
  rule "cycle"
    -- source is available
    (source = 0
     | (source >= 1 & source <= FUNCS
        & list_state[source - 1] = LIST_STREAMING
        & list_next[source - 1] < list_count[source - 1]
        & slot_state[list_slot[source - 1][list_next[source - 1]]] = SLOT_LISTED)
     | (source > FUNCS & source <= 2 * FUNCS & speculative(source - FUNCS - 1))
     | (source > 2 * FUNCS & slot_state[(source - 2 * FUNCS - 1) / (FUNCS * MAXLEN)] = SLOT_FREE
        & carries((source - 2 * FUNCS - 1) / (FUNCS * MAXLEN), ((source - 2 * FUNCS - 1) / MAXLEN) % FUNCS,
                  (source - 2 * FUNCS - 1) % MAXLEN + 1)))
    -- completion is for an outstanding tag, partial only while more than one credit is held
    & (arrival = 0
       | (arrival <= TAGS & tag_state[arrival - 1] = TAG_OUT & context[arrival - 1].held > 1)
       | (arrival > TAGS & tag_state[arrival - TAGS - 1] = TAG_OUT))
  ==>
  var f: func_t;
  var len: len_t;
  var s: slot_t;
  var fresh: completion_t;
  var release: array [func_t] of credit_t;
  var credit_room: 0..2 * POOL;
  var tag_room: 0..SHARED_TAGS + 1;
  var base_used: used_t;
  var base_tokens: token_t;
  var now_used: 0..POOL + CAP1;
  var now_tokens: token_t;
  var tags_now: 0..TAGS;
  var shared_tag: boolean;
  var decided: boolean;
  var own_ok: boolean;
  var tokens_ok: boolean;
  var tag_ok: boolean;
  var credits_ok: boolean;
  var tags_ok: boolean;
  var blocked: array [bank_t] of boolean;
  var chosen: tag_t;
  var pass: boolean;
  var kind: wait_kind_t;
  var soft: boolean;
  var head_failure: boolean;
  var fails_younger: boolean;
  var result: decision_t;
  var next_candidate: array [bank_t] of tag_t;
  var next_candidate_valid: array [bank_t] of boolean;
  var entering: stage_t;
  var t: tag_t;
  var p: slot_t;
  var rf: func_t;
  var rlen: len_t;
  var tick: boolean;
  var stepping: boolean;
  var take: boolean;
  begin
    tick := ticks = 1;

    -- the pointer meets a starved head, unless its outcome is at this edge
    stepping := POINTER = 1 & holder = FUNCS;
    take := stepping & starved(hold_pointer);
    if refill.valid then
      if refill.slot = hold_pointer then take := false; endif;
    endif;

    -- check tag-context write ports at this edge
    if a2.valid & completion.valid then
      if a2.granted & !completion.last & bank(a2.tag) = bank(completion.tag) then
        error "allocation and completion write one tag-context bank at one edge";
      endif;
    endif;

    -- release bus of the completion at C3
    for g: func_t do release[g] := 0; endfor;
    credit_room := shared_free;
    tag_room := shared_tags;
    if completion.valid then
      release[completion.func] := completion.credits;
      credit_room := credit_room + completion.credits;
      if completion.last & context[completion.tag].shared_tag then
        tag_room := tag_room + 1;
      endif;
    endif;

    -- completion entering C2
    undefine fresh;
    fresh.valid := false;
    if arrival != 0 then
      if arrival <= TAGS then t := arrival - 1; else t := arrival - TAGS - 1; endif;
      fresh.valid := true;
      fresh.tag := t;
      fresh.func := context[t].func;
      fresh.last := arrival > TAGS;
      if fresh.last then
        fresh.credits := context[t].held;
      else
        fresh.credits := 1;
      endif;
    endif;

    -- search candidates over this cycle's free map
    for b: bank_t do
      next_candidate_valid[b] := false;
      undefine next_candidate[b];
      for u: tag_t do
        if bank(u) = b & tag_state[u] = TAG_FREE & !next_candidate_valid[b] then
          next_candidate[b] := u;
          next_candidate_valid[b] := true;
        endif;
      endfor;
    endfor;

    -- decide the entry in the refill stage
    undefine result;
    result.valid := false;
    pass := false;
    soft := false;
    head_failure := false;
    fails_younger := false;
    if refill.valid then
      s := refill.slot;
      f := request[s].func;
      len := request[s].len;

      if refill.replay & slot_state[s] != SLOT_REPLAYING then
        error "replay decided for a slot that is not being replayed";
      endif;

      -- take counts and tokens from an older decision of the same function
      if a2.valid & a2.func = f then
        base_used := a2.used;
        base_tokens := a2.tokens;
      else
        base_used := refill.used;
        base_tokens := refill.tokens;
      endif;
      now_used := base_used - release[f];
      now_tokens := refilled(base_tokens, refill.elapsed);

      assert now_used = held(f) "in-use count differs from the credits held";
      if limited(f) then
        assert now_tokens = refilled(reference_tokens[f], reference_lag[f] - refill.sample_lag)
          "tokens differ from the reference bucket";
      endif;

      -- a tag is shared once the reserved tags of the function are out
      tags_now := tags_held(f);
      if completion.valid & completion.last & completion.func = f then
        tags_now := tags_now - 1;
      endif;
      shared_tag := tags_now >= reserved_tags(f);

      -- bank terms: written by the completion at the grant edge, or taken one cycle ago
      for b: bank_t do
        blocked[b] := !candidate_valid[b];
      endfor;
      if fresh.valid & !fresh.last then
        blocked[bank(fresh.tag)] := true;
      endif;
      if a2.valid then
        if a2.granted then
          blocked[bank(a2.tag)] := true;
        endif;
      endif;
      tag_ok := false;
      for b: bank_t do
        if !blocked[b] & !tag_ok then
          chosen := candidate[b];
          tag_ok := true;
        endif;
      endfor;

      own_ok := now_used + len <= cap(f);
      tokens_ok := !limited(f) | now_tokens >= len;
      credits_ok := len <= credit_room;
      if hold_on(f) then
        credits_ok := credits_ok & len + hold_part <= credit_room;
      endif;
      tags_ok := !shared_tag | tag_room >= 1;
      if shared_tag & hold_on(f) & HOLD_TAGS = 1 then
        tags_ok := tag_room >= 2;
      endif;

      -- first failed check, in the order of the wake table
      decided := refill.replay | list_count[f] = 0;
      pass := false;
      kind := WAIT_NOW;
      if refill.killed then
        kind := WAIT_NOW;
      elsif !own_ok then
        kind := WAIT_OWN;
      elsif !tag_ok then
        kind := WAIT_NOW;
      elsif !tokens_ok then
        kind := WAIT_TICK;
      elsif !credits_ok then
        kind := WAIT_CREDIT;
      elsif !tags_ok then
        kind := WAIT_TAG;
      else
        pass := decided;
      endif;
      soft := refill.spec & !pass
              & (kind = WAIT_NOW | kind = WAIT_CREDIT | kind = WAIT_TAG);
      head_failure := decided & !pass & !refill.killed & !soft;
      fails_younger := decided & !pass & !refill.killed;

      result.valid := true;
      result.func := f;
      result.granted := pass;
      if pass then
        if tag_state[chosen] != TAG_FREE then
          error "tag granted twice while outstanding";
        endif;
        if request[s].seq != 0 then
          error "grant out of order within a function";
        endif;
        result.tag := chosen;
        result.used := now_used + len;
        result.tokens := now_tokens - len;
      else
        result.used := now_used;
        result.tokens := now_tokens;
      endif;
      if limited(f) then
        reference_tokens[f] := result.tokens;
        reference_lag[f] := refill.sample_lag;
      endif;
    endif;

    -- edge: time reference
    if tick then
      for g: func_t do
        if limited(g) then
          if lag[g] < LAGMAX then lag[g] := lag[g] + 1; endif;
          if reference_lag[g] < REFLAGMAX then reference_lag[g] := reference_lag[g] + 1; endif;
        endif;
      endfor;
    endif;

    -- edge: completion C3 releases credits and frees the tag
    if completion.valid then
      used[completion.func] := used[completion.func] - completion.credits;
      shared_free := shared_free + completion.credits;
      if completion.last then
        if context[completion.tag].shared_tag then
          shared_tags := shared_tags + 1;
        endif;
        tag_state[completion.tag] := TAG_FREE;
        undefine context[completion.tag];
      endif;
    endif;

    -- edge: decision written back, granted or not
    if result.valid then
      used[f] := result.used;
      if limited(f) then
        tokens[f] := result.tokens;
        if tick & refill.sample_lag < LAGMAX then
          lag[f] := refill.sample_lag + 1;
        else
          lag[f] := refill.sample_lag;
        endif;
      endif;

      if pass then
        shared_free := shared_free - len;
        if shared_tag then
          shared_tags := shared_tags - 1;
        endif;
        tag_state[result.tag] := TAG_OUT;
        context[result.tag].func := f;
        context[result.tag].held := len;
        context[result.tag].shared_tag := shared_tag;
        for q: slot_t do
          if q != s & slot_state[q] != SLOT_FREE then
            if request[q].func = f then
              request[q].seq := request[q].seq - 1;
            endif;
          endif;
        endfor;
        waiting[f] := waiting[f] - 1;
        if refill.replay then
          if list_slot[f][0] != s then
            error "replay granted ahead of its list head";
          endif;
          pop_head(f);
          end_hold(f);
          -- after a speculative grant the next entry waits at once
          if refill.spec & list_count[f] > 0 then
            list_state[f] := LIST_WAITING;
            wait_kind[f] := WAIT_NOW;
            misses[f] := 0;
          endif;
        endif;
        slot_state[s] := SLOT_FREE;
        undefine request[s];
      else
        -- a new request joins the tail, a replay keeps its place
        if refill.replay then
          slot_state[s] := SLOT_LISTED;
        else
          if list_count[f] = 0 & !head_failure then
            error "request joins an empty list without a record";
          endif;
          append(f, s);
          slot_state[s] := SLOT_LISTED;
        endif;
        if head_failure then
          if list_slot[f][0] != s then
            error "failing entry is not its list head";
          endif;
          list_state[f] := LIST_WAITING;
          list_next[f] := 0;
          wait_kind[f] := kind;
          misses[f] := 0;
          end_hold(f);
        endif;
        -- a miss keeps the record and the hold
        if soft then
          if list_slot[f][0] != s then
            error "missing entry is not its list head";
          endif;
          if misses[f] < MISS_HOLD then misses[f] := misses[f] + 1; endif;
          if holder = f then
            if (kind = WAIT_CREDIT | kind = WAIT_TAG) & !hold_keeps(kind) then
              error "held head misses on a pool that its hold does not keep";
            endif;
            if hold_misses < STRICT then hold_misses := hold_misses + 1; endif;
            -- a miss on a pool gives the part to keep, a bank or order miss keeps it
            if kind = WAIT_CREDIT then
              hold_part := len;
            elsif kind = WAIT_TAG then
              hold_part := 0;
            endif;
          endif;
        endif;
      endif;
    endif;
    a2 := result;

    -- edge: candidate registers
    for b: bank_t do
      candidate_valid[b] := next_candidate_valid[b];
      if next_candidate_valid[b] then
        candidate[b] := next_candidate[b];
      else
        undefine candidate[b];
      endif;
    endfor;

    -- edge: A1 moves to the refill stage with the stamp forwarded from the older entry
    entering := a1;
    if entering.valid then
      rf := request[entering.slot].func;
      if result.valid & f = rf then
        entering.elapsed := entering.forward_elapsed;
      else
        entering.elapsed := entering.table_elapsed;
      endif;
      undefine entering.table_elapsed;
      undefine entering.forward_elapsed;
      -- forward the relcopy write that lands at this edge
      entering.used := entering.used - release[rf];
      if tick & limited(rf) then
        entering.sample_lag := entering.sample_lag + 1;
      endif;
    endif;
    refill := entering;

    -- edge: A0 moves to A1 and reads the tables written at this edge
    entering := a0;
    if entering.valid then
      rf := request[entering.slot].func;
      entering.used := used[rf];
      entering.tokens := tokens[rf];
      entering.table_elapsed := lag[rf];
      if tick & limited(rf) then entering.forward_elapsed := 1; else entering.forward_elapsed := 0; endif;
      entering.sample_lag := 0;
    endif;
    a1 := entering;

    -- edge: slot scheduler loads A0
    clear_stage(a0);
    if source >= 1 & source <= FUNCS then
      rf := source - 1;
      p := list_slot[rf][list_next[rf]];
      slot_state[p] := SLOT_REPLAYING;
      list_next[rf] := list_next[rf] + 1;
      a0.valid := true;
      a0.slot := p;
      a0.replay := true;
      a0.spec := false;
      a0.killed := false;
    elsif source > FUNCS & source <= 2 * FUNCS then
      -- the hold or the round robin replays the head alone
      rf := source - FUNCS - 1;
      p := list_slot[rf][0];
      slot_state[p] := SLOT_REPLAYING;
      a0.valid := true;
      a0.slot := p;
      a0.replay := true;
      a0.spec := true;
      a0.killed := false;
    elsif source > 2 * FUNCS then
      p := (source - 2 * FUNCS - 1) / (FUNCS * MAXLEN);
      rf := ((source - 2 * FUNCS - 1) / MAXLEN) % FUNCS;
      rlen := (source - 2 * FUNCS - 1) % MAXLEN + 1;
      slot_state[p] := SLOT_NEW;
      request[p].func := rf;
      request[p].len := rlen;
      request[p].seq := waiting[rf];
      waiting[rf] := waiting[rf] + 1;
      a0.valid := true;
      a0.slot := p;
      a0.replay := false;
      a0.spec := false;
      a0.killed := false;
    endif;

    -- edge: a failing decision fails every younger entry of its function
    if fails_younger then
      kill_younger(f, refill);
      kill_younger(f, a1);
      kill_younger(f, a0);
    endif;

    -- edge: completion enters C2, its context is updated there
    if fresh.valid then
      context[fresh.tag].held := context[fresh.tag].held - fresh.credits;
      if fresh.last then
        tag_state[fresh.tag] := TAG_CLOSING;
      endif;
    endif;
    completion := fresh;

    -- edge: the pointer takes the hold or steps on
    if take then
      holder := request[hold_pointer].func;
      hold_part := MAXLEN;
      hold_misses := 0;
    endif;
    if stepping then
      hold_pointer := (hold_pointer + 1) % PORTS;
    endif;

    -- edge: wake lists whose recorded check now passes
    for g: func_t do
      if list_state[g] = LIST_WAITING then
        if wake_ready(g) then
          list_state[g] := LIST_STREAMING;
          list_next[g] := 0;
          undefine wait_kind[g];
          misses[g] := 0;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- Any starved head may take a free hold, except at the edge of its own
-- outcome, when it may be leaving its slot.
ruleset f: func_t do
  rule "take the hold"
    POINTER = 0 & holder = FUNCS & list_count[f] > 0 & starved(list_slot[f][0])
    & !(refill.valid & refill.slot = list_slot[f][0])
  ==>
  begin
    holder := f;
    hold_part := MAXLEN;
    hold_misses := 0;
  end;
endruleset;

-- conservation of both shared pools
invariant "shared credits conserved"
  shared_free
  + (completion.valid ? completion.credits : 0)
  + held(0) + held(1)
  = POOL;

invariant "shared tags conserved"
  shared_tags + shared_tags_held() = SHARED_TAGS;

invariant "in-use within cap"
  forall f: func_t do used[f] <= cap(f) endforall;

-- a slot is in at most one pipeline stage
function stage_holds(stage: stage_t; s: slot_t): 0..1;
begin
  if stage.valid then
    if stage.slot = s then return 1; endif;
  endif;
  return 0;
end;

invariant "one replay in flight a head"
  forall s: slot_t do
    stage_holds(a0, s) + stage_holds(a1, s) + stage_holds(refill, s) <= 1
  endforall;

-- every occupied slot is in flight as a new request or in its function's list
function listed(s: slot_t): boolean;
var f: func_t;
begin
  f := request[s].func;
  for i: 0..PORTS-1 do
    if i < list_count[f] then
      if list_slot[f][i] = s then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "every slot is in flight or listed"
  forall s: slot_t do
    slot_state[s] = SLOT_FREE
    | (slot_state[s] = SLOT_NEW
       & stage_holds(a0, s) + stage_holds(a1, s) + stage_holds(refill, s) = 1)
    | (slot_state[s] != SLOT_NEW & listed(s))
  endforall;

-- deadlock freedom: once the pipeline, completions and tags are idle and the
-- bucket is full, every list can be replayed and one of its heads would pass
function quiet(): boolean;
begin
  return !a0.valid & !a1.valid & !refill.valid & !completion.valid
       & (forall t: tag_t do tag_state[t] = TAG_FREE endforall)
       & lag[0] = LAGMAX;
end;

function issuable(f: func_t): boolean;
begin
  return speculative(f)
       | (list_state[f] = LIST_STREAMING & list_next[f] < list_count[f]
          & slot_state[list_slot[f][list_next[f]]] = SLOT_LISTED);
end;

function passes_when_quiet(f: func_t): boolean;
begin
  if holder != FUNCS & holder != f & hold_misses = STRICT then
    if head_len(f) + hold_part > POOL then return false; endif;
    if reserved_tags(f) = 0 & HOLD_TAGS = 1 & SHARED_TAGS < 2 then return false; endif;
  endif;
  return true;
end;

invariant "no list is stuck when the block is quiet"
  quiet() ->
    (forall f: func_t do list_count[f] = 0 | issuable(f) endforall)
    & ((forall f: func_t do list_count[f] = 0 endforall)
       | (exists f: func_t do list_count[f] > 0 & passes_when_quiet(f) endexists));

-- scenarios that the sizes must reach
function spec_in_flight(f: func_t): boolean;
begin
  return (a0.valid & a0.spec & request[a0.slot].func = f)
       | (a1.valid & a1.spec & request[a1.slot].func = f)
       | (refill.valid & refill.spec & request[refill.slot].func = f);
end;

cover "two lists replayed speculatively at once"
  spec_in_flight(0) & spec_in_flight(1);

cover "a hold keeps its part at all times"
  holder != FUNCS & hold_misses = STRICT;

-- Only a miss on a shared tag leaves the held part at zero. Without reserved
-- tags no tag is free once the shared tags are out, so the bank check fails
-- first and the bucket run passes here.
cover "a held head misses on a shared tag"
  TAG_RESERVE = 0 | (holder != FUNCS & hold_part = 0);
