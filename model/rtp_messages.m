-- Admission message protocol

const
  -- the hold keeps a shared tag as well as its part
  HOLD_TAGS: 1;

  -- the design's hold pointer and miss count, set by the Makefile's pointer runs
  POINTER: 0;
  MISS_HOLD: 1;

  FUNCS: 2;
  PORTS: 2;
  TAGS: 2;
  POOL: 2;
  MAXLEN: 2;
  QUEUE: 2;
  DSQUEUE: 4;
  RELQUEUE: 2;
  STRICT: 2;

type
  func_t: 0..FUNCS-1;
  holder_t: 0..FUNCS;
  slot_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  len_t: 1..MAXLEN;
  credit_t: 0..POOL;
  part_t: 0..MAXLEN;
  seq_t: 0..PORTS-1;
  count_t: 0..PORTS;

  slot_state_t: enum { SLOT_FREE, SLOT_ISSUED, SLOT_LISTED, SLOT_REPLAYING };
  list_state_t: enum { LIST_IDLE, LIST_WAITING, LIST_STREAMING };
  admit_state_t: enum { ADMIT_OPEN, ADMIT_WAIT_COND, ADMIT_WAIT_RESTART };
  wait_kind_t: enum { WAIT_NOW, WAIT_OWN, WAIT_CREDIT, WAIT_TAG };
  tag_state_t: enum { TAG_FREE, TAG_OUT, TAG_FREEING };

  request_t: record
    func: func_t;
    len: len_t;
    seq: seq_t;
  end;

  -- admission input: new requests, stream replays and speculative replays
  admit_kind_t: enum { MSG_REQUEST, MSG_REPLAY, MSG_SPEC };
  admit_msg_t: record
    kind: admit_kind_t;
    slot: slot_t;
    restart: boolean;
  end;

  -- admission to deferred store: outcomes and wakes
  store_kind_t: enum { MSG_DEFER, MSG_GRANT, MSG_MISS, MSG_WAKE };
  store_msg_t: record
    kind: store_kind_t;
    slot: slot_t;
    func: func_t;
    is_new: boolean;
    head: boolean;
    spec: boolean;
    wait: wait_kind_t;
    part: part_t;
  end;

  -- completion to admission: release
  release_msg_t: record
    tag: tag_t;
    credits: credit_t;
    shared: credit_t;
    last: boolean;
  end;

  context_t: record
    func: func_t;
    held: credit_t;
    shared: credit_t;
  end;

var
  -- queue engines and slots
  slot_state: array [slot_t] of slot_state_t;
  request: array [slot_t] of request_t;
  waiting: array [func_t] of count_t;

  -- channels
  admit_queue: array [0..QUEUE-1] of admit_msg_t;
  admit_count: 0..QUEUE;
  store_queue: array [0..DSQUEUE-1] of store_msg_t;
  store_count: 0..DSQUEUE;
  release_queue: array [0..RELQUEUE-1] of release_msg_t;
  release_count: 0..RELQUEUE;

  -- admission
  admit_state: array [func_t] of admit_state_t;
  listed: array [func_t] of count_t;
  need_own: array [func_t] of boolean;
  need_len: array [func_t] of len_t;
  used: array [func_t] of credit_t;
  shared_free: credit_t;
  free_tags: 0..TAGS;

  -- tag allocator and contexts
  tag_state: array [tag_t] of tag_state_t;
  context: array [tag_t] of context_t;

  -- deferred store, with the record of each list head
  list_state: array [func_t] of list_state_t;
  list_slot: array [func_t] of array [0..PORTS-1] of slot_t;
  list_count: array [func_t] of count_t;
  list_next: array [func_t] of count_t;
  restart_pending: array [func_t] of boolean;
  wait_kind: array [func_t] of wait_kind_t;
  misses: array [func_t] of 0..MISS_HOLD;

  -- one head holds both shared pools, FUNCS when free
  holder: holder_t;
  hold_part: part_t;
  hold_misses: 0..STRICT;
  hold_pointer: slot_t;

-- configuration (values that the configuration rules accept)
function reserved(f: func_t): credit_t;
begin
  if f = 0 then return 1; else return 0; endif;
end;

function cap(f: func_t): credit_t;
begin
  if f = 0 then return 1; else return 2; endif;
end;

-- credit split
function reserved_part(f: func_t; len: len_t): credit_t;
begin
  if used[f] >= reserved(f) then return 0; endif;
  if reserved(f) - used[f] >= len then return len; endif;
  return reserved(f) - used[f];
end;

function own_pass(f: func_t; len: len_t): boolean;
begin
  return used[f] + len <= reserved(f) + cap(f);
end;

-- the head of f has a replay that the store has not seen decided
function head_in_flight(f: func_t): boolean;
begin
  return list_count[f] > 0 & slot_state[list_slot[f][0]] = SLOT_REPLAYING;
end;

-- the head waits for a speculative replay and has none in flight
function speculative(f: func_t): boolean;
begin
  if list_state[f] != LIST_WAITING | list_count[f] = 0 then return false; endif;
  if slot_state[list_slot[f][0]] != SLOT_LISTED then return false; endif;
  return holder = f | wait_kind[f] = WAIT_CREDIT | wait_kind[f] = WAIT_TAG
       | (wait_kind[f] = WAIT_NOW & list_count[f] = 1);
end;

-- the head in slot s waits and has missed enough to take the hold
function starved(s: slot_t): boolean;
var f: func_t;
begin
  if slot_state[s] = SLOT_FREE | slot_state[s] = SLOT_ISSUED then return false; endif;
  f := request[s].func;
  return list_state[f] = LIST_WAITING & list_slot[f][0] = s & misses[f] = MISS_HOLD;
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

-- channel queues
procedure push_store(kind: store_kind_t; slot: slot_t; f: func_t; is_new: boolean; head: boolean);
begin
  assert store_count < DSQUEUE "deferred store channel overflow";
  store_queue[store_count].kind := kind;
  store_queue[store_count].slot := slot;
  store_queue[store_count].func := f;
  store_queue[store_count].is_new := is_new;
  store_queue[store_count].head := head;
  store_queue[store_count].spec := false;
  store_count := store_count + 1;
end;

procedure pop_store();
begin
  for i: 0..DSQUEUE-2 do
    if i + 1 < store_count then
      store_queue[i] := store_queue[i + 1];
    endif;
  endfor;
  store_count := store_count - 1;
  undefine store_queue[store_count];
end;

procedure push_admit(kind: admit_kind_t; slot: slot_t; restart: boolean);
begin
  assert admit_count < QUEUE "admission channel overflow";
  admit_queue[admit_count].kind := kind;
  admit_queue[admit_count].slot := slot;
  admit_queue[admit_count].restart := restart;
  admit_count := admit_count + 1;
end;

procedure pop_admit();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < admit_count then
      admit_queue[i] := admit_queue[i + 1];
    endif;
  endfor;
  admit_count := admit_count - 1;
  undefine admit_queue[admit_count];
end;

procedure pop_release();
begin
  for i: 0..RELQUEUE-2 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine release_queue[release_count];
end;

procedure append(f: func_t; s: slot_t);
begin
  list_slot[f][list_count[f]] := s;
  list_count[f] := list_count[f] + 1;
end;

-- admission decision for the entry in slot
procedure grant(slot: slot_t);
var f: func_t;
var len: len_t;
var from_reserved: credit_t;
var chosen: tag_t;
var found: boolean;
begin
  f := request[slot].func;
  len := request[slot].len;
  -- keep order numbers relative to the oldest waiting request
  assert request[slot].seq = 0 "grant out of order within a function";
  for s: slot_t do
    if s != slot & slot_state[s] != SLOT_FREE then
      if !isundefined(request[s].seq) & request[s].func = f then
        request[s].seq := request[s].seq - 1;
      endif;
    endif;
  endfor;
  undefine request[slot].seq;
  waiting[f] := waiting[f] - 1;

  found := false;
  for t: tag_t do
    if !found & tag_state[t] = TAG_FREE then
      chosen := t;
      found := true;
    endif;
  endfor;
  assert found "grant without a free tag";

  from_reserved := reserved_part(f, len);
  used[f] := used[f] + len;
  shared_free := shared_free - (len - from_reserved);
  free_tags := free_tags - 1;
  tag_state[chosen] := TAG_OUT;
  context[chosen].func := f;
  context[chosen].held := len;
  context[chosen].shared := len - from_reserved;
  push_store(MSG_GRANT, slot, f, false, false);
end;

procedure decide(slot: slot_t; is_new: boolean; spec: boolean);
var f: func_t;
var len: len_t;
var part: part_t;
var credits_ok: boolean;
var tag_ok: boolean;
var kind: wait_kind_t;
begin
  f := request[slot].func;
  len := request[slot].len;
  part := len - reserved_part(f, len);
  credits_ok := part <= shared_free;
  if part > 0 & hold_on(f) then
    credits_ok := credits_ok & part + hold_part <= shared_free;
  endif;
  tag_ok := free_tags >= 1;
  if hold_on(f) & HOLD_TAGS = 1 then
    tag_ok := free_tags >= 2;
  endif;

  if own_pass(f, len) & credits_ok & tag_ok then
    if !is_new then
      listed[f] := listed[f] - 1;
    endif;
    grant(slot);
    store_queue[store_count - 1].spec := spec;
  else
    -- first failed check
    if !own_pass(f, len) then
      kind := WAIT_OWN;
    elsif !credits_ok then
      kind := WAIT_CREDIT;
    else
      kind := WAIT_TAG;
    endif;
    if spec & kind != WAIT_OWN then
      -- a miss keeps the head's record and place
      push_store(MSG_MISS, slot, f, false, true);
    else
      admit_state[f] := ADMIT_WAIT_COND;
      need_own[f] := kind = WAIT_OWN;
      need_len[f] := len;
      if is_new then
        listed[f] := listed[f] + 1;
      endif;
      push_store(MSG_DEFER, slot, f, is_new, true);
    endif;
    store_queue[store_count - 1].spec := spec;
    store_queue[store_count - 1].wait := kind;
    store_queue[store_count - 1].part := part;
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
    admit_state[f] := ADMIT_OPEN;
    listed[f] := 0;
    need_own[f] := false;
    undefine need_len[f];
    used[f] := 0;
    list_state[f] := LIST_IDLE;
    undefine list_slot[f];
    list_count[f] := 0;
    list_next[f] := 0;
    restart_pending[f] := false;
    undefine wait_kind[f];
    misses[f] := 0;
  endfor;
  shared_free := POOL;
  free_tags := TAGS;
  for t: tag_t do
    tag_state[t] := TAG_FREE;
    undefine context[t];
  endfor;
  holder := FUNCS;
  hold_part := 0;
  hold_misses := 0;
  hold_pointer := 0;
  undefine admit_queue;
  admit_count := 0;
  undefine store_queue;
  store_count := 0;
  undefine release_queue;
  release_count := 0;
end;

-- queue engine issues a request on its port
ruleset p: slot_t; f: func_t; len: len_t do
  rule "request"
    slot_state[p] = SLOT_FREE & admit_count < QUEUE
  ==>
  begin
    slot_state[p] := SLOT_ISSUED;
    request[p].func := f;
    request[p].len := len;
    request[p].seq := waiting[f];
    waiting[f] := waiting[f] + 1;
    push_admit(MSG_REQUEST, p, false);
  end;
endruleset;

-- admission takes its next input
rule "admit"
  admit_count > 0 & store_count < DSQUEUE
==>
var message: admit_msg_t;
var f: func_t;
begin
  message := admit_queue[0];
  pop_admit();
  f := request[message.slot].func;

  switch message.kind
  case MSG_REQUEST:
    if slot_state[message.slot] != SLOT_ISSUED then
      error "request for a slot that was not issued";
    endif;
    if listed[f] > 0 then
      -- join the tail behind the deferred entries of its function
      listed[f] := listed[f] + 1;
      push_store(MSG_DEFER, message.slot, f, true, false);
    else
      decide(message.slot, true, false);
    endif;

  case MSG_REPLAY:
    if slot_state[message.slot] != SLOT_REPLAYING then
      error "replay of a slot that is not being replayed";
    endif;
    if message.restart then
      if admit_state[f] = ADMIT_WAIT_COND then
        error "restarted stream without a wake";
      endif;
      admit_state[f] := ADMIT_OPEN;
    endif;
    if admit_state[f] = ADMIT_OPEN then
      decide(message.slot, false, false);
    else
      -- an older entry failed, so this one keeps its place
      push_store(MSG_DEFER, message.slot, f, false, false);
    endif;

  case MSG_SPEC:
    if slot_state[message.slot] != SLOT_REPLAYING then
      error "speculative replay of a slot that is not being replayed";
    endif;
    if admit_state[f] = ADMIT_WAIT_RESTART then
      error "speculative replay of a woken list";
    endif;
    -- every older replay of the function has been failed, so the head is decided
    admit_state[f] := ADMIT_OPEN;
    decide(message.slot, false, true);
  endswitch;
end;

-- wake scheduler for heads that wait on their own credits
ruleset f: func_t do
  rule "wake"
    admit_state[f] = ADMIT_WAIT_COND & need_own[f] & own_pass(f, need_len[f])
    & store_count < DSQUEUE
  ==>
  begin
    admit_state[f] := ADMIT_WAIT_RESTART;
    need_own[f] := false;
    undefine need_len[f];
    push_store(MSG_WAKE, 0, f, false, false);
    undefine store_queue[store_count - 1].slot;
  end;
endruleset;

procedure end_hold(f: func_t);
begin
  if holder = f then
    holder := FUNCS;
    hold_part := 0;
    hold_misses := 0;
  endif;
end;

procedure keep_record(f: func_t; kind: wait_kind_t);
begin
  list_state[f] := LIST_WAITING;
  wait_kind[f] := kind;
  misses[f] := 0;
end;

-- deferred store takes its next message
rule "store"
  store_count > 0
==>
var message: store_msg_t;
var f: func_t;
var s: slot_t;
begin
  message := store_queue[0];
  pop_store();
  f := message.func;

  switch message.kind
  case MSG_DEFER:
    s := message.slot;
    if message.is_new then
      if slot_state[s] != SLOT_ISSUED then
        error "deferral of a new request that was not issued";
      endif;
      append(f, s);
    else
      if slot_state[s] != SLOT_REPLAYING then
        error "deferral of a replay that was not replayed";
      endif;
    endif;
    slot_state[s] := SLOT_LISTED;
    if message.head then
      if list_state[f] = LIST_WAITING & !message.spec then
        error "head failure on a list that is already waiting";
      endif;
      if list_slot[f][0] != s then
        error "head failure of an entry that is not the head";
      endif;
      keep_record(f, message.wait);
      list_next[f] := 0;
      restart_pending[f] := false;
      end_hold(f);
    elsif list_state[f] = LIST_IDLE then
      error "tail deferral on an idle list";
    endif;

  case MSG_MISS:
    s := message.slot;
    if slot_state[s] != SLOT_REPLAYING | list_slot[f][0] != s then
      error "miss of a slot that is not a replayed head";
    endif;
    if list_state[f] != LIST_WAITING then
      error "miss of a head that does not wait";
    endif;
    slot_state[s] := SLOT_LISTED;
    if misses[f] < MISS_HOLD then misses[f] := misses[f] + 1; endif;
    if holder = f then
      if !hold_keeps(message.wait) then
        error "held head misses on a pool that its hold does not keep";
      endif;
      if hold_misses < STRICT then hold_misses := hold_misses + 1; endif;
      -- the miss gives the part to keep
      if message.wait = WAIT_CREDIT then
        hold_part := message.part;
      else
        hold_part := 0;
      endif;
    endif;

  case MSG_GRANT:
    s := message.slot;
    if slot_state[s] = SLOT_ISSUED then
      slot_state[s] := SLOT_FREE;
    elsif slot_state[s] = SLOT_REPLAYING then
      if list_count[f] = 0 | list_slot[f][0] != s then
        error "grant of a replay that is not the head";
      endif;
      for i: 0..PORTS-2 do
        if i + 1 < list_count[f] then
          list_slot[f][i] := list_slot[f][i + 1];
        endif;
      endfor;
      list_count[f] := list_count[f] - 1;
      undefine list_slot[f][list_count[f]];
      if list_next[f] > 0 then list_next[f] := list_next[f] - 1; endif;
      slot_state[s] := SLOT_FREE;
      end_hold(f);
      if list_count[f] = 0 then
        list_state[f] := LIST_IDLE;
        list_next[f] := 0;
        restart_pending[f] := false;
        undefine wait_kind[f];
        misses[f] := 0;
      elsif message.spec then
        -- the next entry becomes the head with a wake at once
        keep_record(f, WAIT_NOW);
      endif;
    else
      error "grant of a slot that is neither issued nor replayed";
    endif;
    undefine request[s];

  case MSG_WAKE:
    if list_state[f] != LIST_WAITING then
      error "wake of a list that is not waiting";
    endif;
    list_state[f] := LIST_STREAMING;
    list_next[f] := 0;
    restart_pending[f] := true;
    undefine wait_kind[f];
    misses[f] := 0;
  endswitch;
end;

-- a head that waits at once with entries behind it is streamed, unless it holds
ruleset f: func_t do
  rule "wake at once"
    list_state[f] = LIST_WAITING & list_count[f] > 1 & wait_kind[f] = WAIT_NOW
    & slot_state[list_slot[f][0]] = SLOT_LISTED & holder != f
  ==>
  begin
    list_state[f] := LIST_STREAMING;
    list_next[f] := 0;
    restart_pending[f] := true;
    undefine wait_kind[f];
    misses[f] := 0;
  end;
endruleset;

-- replay streamer, one entry at a time along the list
ruleset f: func_t do
  rule "replay"
    list_state[f] = LIST_STREAMING
    & list_next[f] < list_count[f]
    & admit_count < QUEUE
    & slot_state[list_slot[f][list_next[f]]] = SLOT_LISTED
  ==>
  var s: slot_t;
  begin
    -- never reissue an entry whose last replay has not come back
    s := list_slot[f][list_next[f]];
    slot_state[s] := SLOT_REPLAYING;
    push_admit(MSG_REPLAY, s, restart_pending[f]);
    restart_pending[f] := false;
    list_next[f] := list_next[f] + 1;
  end;
endruleset;

-- round robin, or the hold, replays a head alone
ruleset f: func_t do
  rule "speculative replay"
    speculative(f) & admit_count < QUEUE
  ==>
  var s: slot_t;
  begin
    s := list_slot[f][0];
    slot_state[s] := SLOT_REPLAYING;
    push_admit(MSG_SPEC, s, false);
  end;
endruleset;

-- any starved head may take a free hold with the largest part
ruleset f: func_t do
  rule "take the hold"
    POINTER = 0 & holder = FUNCS & list_count[f] > 0 & starved(list_slot[f][0])
  ==>
  begin
    holder := f;
    hold_part := MAXLEN;
    hold_misses := 0;
  end;
endruleset;

-- the pointer steps through the slots, and the first starved head takes the hold
rule "step the hold pointer"
  POINTER = 1 & holder = FUNCS & exists s: slot_t do starved(s) endexists
==>
begin
  if starved(hold_pointer) then
    holder := request[hold_pointer].func;
    hold_part := MAXLEN;
    hold_misses := 0;
  endif;
  hold_pointer := (hold_pointer + 1) % PORTS;
end;

-- host returns a completion
ruleset t: tag_t; last: boolean do
  rule "completion"
    tag_state[t] = TAG_OUT & release_count < RELQUEUE
    & (last | context[t].held > 1)
  ==>
  var credits: credit_t;
  var shared: credit_t;
  begin
    if last then
      credits := context[t].held;
    else
      credits := 1;
    endif;
    -- shared credits are released first
    if context[t].shared >= credits then
      shared := credits;
    else
      shared := context[t].shared;
    endif;
    context[t].held := context[t].held - credits;
    context[t].shared := context[t].shared - shared;
    if last then
      tag_state[t] := TAG_FREEING;
    endif;
    release_queue[release_count].tag := t;
    release_queue[release_count].credits := credits;
    release_queue[release_count].shared := shared;
    release_queue[release_count].last := last;
    release_count := release_count + 1;
  end;
endruleset;

-- admission applies a release
rule "release"
  release_count > 0
==>
var message: release_msg_t;
var f: func_t;
begin
  message := release_queue[0];
  pop_release();
  f := context[message.tag].func;
  if tag_state[message.tag] = TAG_FREE then
    error "release of a free tag";
  endif;
  if message.last & tag_state[message.tag] != TAG_FREEING then
    error "last release of a tag that has no last completion";
  endif;
  if used[f] < message.credits then
    error "release of more credits than the function holds";
  endif;
  used[f] := used[f] - message.credits;
  shared_free := shared_free + message.shared;
  if message.last then
    tag_state[message.tag] := TAG_FREE;
    free_tags := free_tags + 1;
    undefine context[message.tag];
  endif;
end;

-- credit conservation
function shared_held(): 0..2*POOL;
var total: 0..2*POOL;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE then
      total := total + context[t].shared;
    endif;
  endfor;
  for i: 0..RELQUEUE-1 do
    if i < release_count then
      total := total + release_queue[i].shared;
    endif;
  endfor;
  return total;
end;

function held(f: func_t): 0..2*POOL;
var total: 0..2*POOL;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE & context[t].func = f then
      total := total + context[t].held;
    endif;
  endfor;
  for i: 0..RELQUEUE-1 do
    if i < release_count then
      if context[release_queue[i].tag].func = f then
        total := total + release_queue[i].credits;
      endif;
    endif;
  endfor;
  return total;
end;

function reserved_held(f: func_t): 0..2*POOL;
var total: 0..2*POOL;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] = TAG_OUT & context[t].func = f then
      total := total + context[t].held - context[t].shared;
    endif;
  endfor;
  return total;
end;

invariant "shared credits conserved"
  shared_free + shared_held() = POOL;

function tags_out(): 0..TAGS;
var total: 0..TAGS;
begin
  total := 0;
  for t: tag_t do
    if tag_state[t] != TAG_FREE then total := total + 1; endif;
  endfor;
  return total;
end;

invariant "tags conserved"
  free_tags + tags_out() = TAGS;

invariant "in-use credits match the tags"
  forall f: func_t do used[f] = held(f) endforall;

invariant "reserved part within reservation"
  forall f: func_t do reserved_held(f) <= reserved(f) endforall;

invariant "function within reservation plus cap"
  forall f: func_t do used[f] <= reserved(f) + cap(f) endforall;

-- a head has at most one replay between the store and its outcome
function replays_of(s: slot_t): 0..QUEUE + DSQUEUE;
var total: 0..QUEUE + DSQUEUE;
begin
  total := 0;
  for i: 0..QUEUE-1 do
    if i < admit_count then
      if admit_queue[i].kind != MSG_REQUEST & admit_queue[i].slot = s then
        total := total + 1;
      endif;
    endif;
  endfor;
  for i: 0..DSQUEUE-1 do
    if i < store_count then
      if store_queue[i].kind != MSG_WAKE & !store_queue[i].is_new
         & store_queue[i].slot = s & slot_state[s] = SLOT_REPLAYING then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

invariant "one replay in flight a head"
  forall s: slot_t do replays_of(s) <= 1 endforall;

-- deadlock freedom
liveness "every function drains"
  forall f: func_t do
    listed[f] = 0 & list_count[f] = 0 & admit_state[f] = ADMIT_OPEN
  endforall
  & holder = FUNCS;

-- scenarios that the sizes must reach
cover "two lists replayed speculatively at once"
  forall f: func_t do head_in_flight(f) & list_state[f] = LIST_WAITING endforall;

cover "a hold keeps its part at all times"
  holder != FUNCS & hold_misses = STRICT;

-- only a miss on a shared tag leaves the held part at zero
cover "a held head misses on a shared tag"
  holder != FUNCS & hold_part = 0;
