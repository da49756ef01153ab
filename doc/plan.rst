Specification of wurren-rtp
===========================

wurren-rtp is the DMA read tag and bandwidth partitioner of a 400G NIC host
interface. Eight queue engines post DMA read requests to it. The block
shares the host link among the 256 functions of the NIC (4 physical and 252
virtual functions) and among its eight ports, gives every admitted read one
of 512 PCIe tags, and returns the tag and its completion-buffer credits as
the completion headers of the read come back. It runs at 1.0 GHz on the
ASAP7 PDK, holds about 60,000 cells (planned at about 50,000 before the
first synthesis, see Units) and twelve two-port 128x64 SRAMs, and is
implemented flat.

Ports, field maps, configuration packets, tables, reset behaviour and the
outcome of every collision seen at the ports are given in the interface
specification (*Interface of rtp_top*). This document gives the function
behind them, the pipelines, the memories, and the physical plan with its
budgets. Every figure here is derived by calculation, except the planned
size under Units, which the first synthesis set.

Data flow
---------

A request enters the skid buffer of its port. The arbiter picks one port a
cycle, charging the port's deficit with the request's length in bytes.
Admission then checks the function's credits, tags and token bucket in a
pipeline that ends in one decision a cycle. A request that passes is
granted a tag and leaves on the grant port. A request that fails is kept in
the deferred store, linked behind the older requests of its function, and
is replayed when the condition that stopped it is met. Completion headers
carry the tag back. The completion pipeline reads the tag's context,
releases credits as payload arrives, frees the tag on the last completion
and returns the routing fields to the hub.

The arbitration basis follows two reference documents. *Throughput
Unfairness in Fair Arbitration Interconnection-Buses for Aerospace Embedded
Systems* (section IV) shows that round robin gives every master equal turns
but unequal bandwidth when transfer lengths differ, so the arbiter charges
bytes, not grants. The budget policy of *Diseño de sistemas embebidos
reconfigurables empleando elementos de interconexión en chip definidos por
software* (section 4.4.3) charges each master for its use and recharges
every budget once all are spent, which is the refill rule of the arbiter
below. Rate limiting follows the token bucket in shaping mode and the
correlated token buckets, in which a class may use tokens that another
class leaves unused, of the traffic shaper thesis for the IXP1200 network
processor (chapter 4, sections 4.2.4.1 and 4.2.4.2).

Units
-----

Every unit is one module in its own file. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers
(``rtp_sram_2p``, ``rtp_clock_gate``, ``rtp_sync``, ``rtp_reset_sync``).

The estimates are derived from the state that each unit holds. A scan
flip-flop is counted as one cell, and the logic around it is estimated from
the width of the datapath. The first synthesis replaces these figures.

================================ ========================================== ============ ========
Unit                             Function                                   Flip-flops   Cells
================================ ========================================== ============ ========
``rtp_ingress`` (x8)             two-entry skid buffer, length check        226 each     3,000
``rtp_arbiter``                  deficit arbiter, weights, request mux tree 840          3,000
``rtp_admit`` and ``rtp_bucket`` admission pipeline, pools, borrow pool,    700          8,000
                                 refill, scrubber, slot scheduler
``rtp_defer``                    list pointers, wake records, replay        10,800       18,500
``rtp_tag_alloc``                free map, per-bank search                  550          3,000
``rtp_tag_ctx`` and ``rtp_cpl``  tag context access, completion pipeline,   950          4,000
                                 outstanding map, return
``rtp_cfg``                      packets, counters, initialization, drain   400          2,000
``rtp_timebase``                 tick divider, Gray count, crossing         90           300
clock tree and buffers           clock tree, hold and repair buffers                     10,000
total                                                                       about 16,000 51,800
================================ ========================================== ============ ========

The deferred store dominates. Its list heads, tails and non-empty flags
take 256 x 15 = 3,840 flip-flops, the next pointers 128 x 7 = 896, and the
wake records of the list heads, kept per slot, were estimated at 128 x 46 =
5,888 (the RTL keeps 32 bits a slot, 4,096 in all). The 256-way read of
head and tail alone costs about 3,800 multiplexer cells.

The planned size is the first synthesis's count (run ``synth-1``, 60,078
cells flat at ``TAGS`` = 512; 58,534 with the hierarchy kept at the units,
the difference being buffers that flattening adds):

================================ ============ ========== ==========================
Unit                             Estimate     Planned    Cause of the difference
================================ ============ ========== ==========================
``rtp_defer``                    18,500       30,467     per-function state in
                                                         flip-flops, output inverters
``rtp_admit`` and ``rtp_bucket`` 8,000        7,389
``rtp_tag_alloc``                3,000        3,158
``rtp_tag_ctx`` and ``rtp_cpl``  4,000        5,349
``rtp_ingress`` (x8)             3,000        6,536      output inverters
``rtp_arbiter``                  3,000        3,534
``rtp_cfg``                      2,000        1,627
``rtp_timebase``                 300          431
``rtp_top`` and flattening       10,000       1,587      clock tree, hold and repair
                                                         buffers come after synthesis
total                            51,800       60,078
================================ ============ ========== ==========================

Two causes account for the difference. The deferred store keeps its
per-function state (heads, tails, non-empty flags and the per-slot wake
records, 11,362 registers in all) in flip-flops rather than in an SRAM,
since the lists are read and written in the same cycle by the wake scanner
and the replay. And each register has one inverter on its output: the
PDK's scan flip-flops have only an inverted output, and the registers keep
their polarity so that the register-level proofs compare them one to one.
``TAGS`` over its usable range of 384 to 512 moves the count by 1,281
cells (2%), so it is not a lever on the size, and it stays at 512 for the
2 us of host read latency (see Sizing). The clock tree, hold and repair
buffers come on top of the planned size in the layout.

Request pipeline
----------------

Edge E0 is the rising edge at which the port accepts the request. Without
contention the grant leaves 7 cycles later, against the specification's
limit of 8.

===== ======= ===========================================================================
Edge  Stage   Work
===== ======= ===========================================================================
E0    ingress request written into the skid buffer, length checked
E1    arbiter choice registered, head popped, first level of the request mux
              registered, deferred slot reserved for the port
E2    A0      request, port and slot registered, SRAM read addresses driven from A0
E3            SRAM read (data valid 218 ps after the edge in the typical-only model)
E4    A1      SRAM data registered with forwarding, credits needed, token need and
              elapsed ticks computed
E5            refill product registered (rate times elapsed ticks, clamped)
E6    A2      decision registered with its one-cycle loops, free-map bit cleared,
              counts, tokens and stamp sent for write-back
E7    grant   grant register drives ``gnt_valid`` and ``gnt_data``, tag context written,
              deferred slot freed or the request written into the deferred store
===== ======= ===========================================================================

The SRAMs that admission reads at A0 are ``u_quota_cfg``,
``u_quota_grant``, ``u_quota_relcopy``, ``u_bucket_cfg`` and
``u_bucket_state``, each at row ``func / 2``. A replayed request is read
from ``u_defer0`` and ``u_defer1`` one cycle ahead and enters A0 in place of
a new request.

Admission slots
~~~~~~~~~~~~~~~

Each cycle gives one admission slot at A0. The slot goes, in order of
priority, to the scrubber, to a configuration operation on tables 0, 1 or
3, and then alternately to replays and new requests while both wait. A
slot that is not given to a new request is signalled to the arbiter before
its choice (``slot_open`` low), and the arbiter then makes no choice and
changes no deficit in that cycle.

Arbiter
-------

The arbiter is a deficit round robin charged in bytes, decided in one
cycle.

- A port is waiting when its head is valid and it owns a free deferred
  slot. A port without a free slot is not waiting, so it neither counts
  for the refill nor gains weight.
- A waiting port is eligible when its deficit is not negative.
- When no waiting port is eligible, every waiting port gains its weight in
  that same cycle, and the choice is made on deficit plus weight. A refill
  therefore never costs a grant.
- Among eligible ports the choice is round robin, starting after the last
  winner. After ``rst_n`` it starts at port 0.
- The chosen port's deficit is decreased by its head's length. The charge
  and the three candidate deficits of each port are computed from its own
  head ahead of the choice.

Deficits reset to zero and weights to 4,096. Weights below 4,096 bytes are
refused, because a weight of at least the largest charge makes every
waiting port eligible after one refill. A deficit never falls below
-4,096, and only a negative deficit gains a weight, so it stays below
65,535 and is held in 18 bits.

Admission
---------

Admission decides one request a cycle in A2. Every check uses counts that
include every earlier decision and every release up to its own decision
edge. The ordering, replay and forwarding rules of this section and of the
deferred store are checked with two Murphi models, described in *Protocol
models*.

Credits and tags
~~~~~~~~~~~~~~~~

A request of ``len`` bytes needs ``c = ceil(len / 64)`` credits and one
tag. For its function, ``U`` is the in-use credit count, ``T`` the in-use
tag count, ``R`` and ``RT`` the reserved credits and tags, and ``S`` the
shared cap. ``SC`` and ``ST`` are the free shared credits and tags of the
whole block.

- The grant takes what remains of the reservation first:
  ``r = min(c, max(0, R - U))`` reserved and ``s = c - r`` shared credits.
- Credits pass when ``U + c <= R + S`` and ``s <= SC``. ``U`` and ``SC``
  here already include the credits released at the decision edge. The
  reservation and the cap are both measured against the total in-use
  count, so a function whose in-use count still includes shared credits
  can use less than its reservation for one round trip. The buffer is
  never over-committed.
- The tag is reserved when ``T < RT`` and shared otherwise, and a shared
  tag needs ``ST >= 1``. There is no per-function cap on shared tags,
  because every tag holds at least one credit and the credit cap bounds
  them.
- A grant adds ``c`` to ``U`` and one to ``T``, and takes ``s`` from ``SC``
  and a shared tag from ``ST``. The tag context records ``s`` and whether
  the tag was shared.

In-use counts are kept as two modulo counters per function, granted
(``u_quota_grant``, written by admission) minus released
(``u_quota_rel``, written by the completion pipeline). Each counter has a
single writer. ``u_quota_relcopy`` holds the same released counts for
admission to read, written at the same edge C3 as ``u_quota_rel``.

The shared capacity is ``CREDITS`` minus the sum of reservations (tags
likewise). A change of a function's reservation is applied in the
configuration's admission slot as a signed change of ``SC`` and ``ST``.

Token bucket
~~~~~~~~~~~~

Each function has a bucket with a rate in 1/16 byte per tick, a burst in
64-byte units and a borrow enable. Tokens are 19 bits (15 integer and 4
fraction bits), and the stamp is the low 13 bits of the tick at which the
bucket was last refilled. A request needs ``16 x len`` tokens.

Refill is lazy. When a request reaches A1 it samples the current tick, and
the bucket gains ``rate x (tick - stamp)`` up to ``1024 x burst``. Tokens
above the burst pass to the borrow pool up to its configured cap, and the
rest are lost. The request's new stamp is the tick it sampled at A1.
Tokens and stamp are written back on every pass, whether the request is
granted, fails on its own checks, is failed behind an older head or joins
its list without a decision, so no interval is counted twice.

A function with borrowing enabled whose tokens fall short of its head's
need takes the whole shortfall from the borrow pool when the pool covers
it, and its tokens become zero. The pool is never taken in part.

=============================== ========================== =============================
Quantity                        Value                      Derivation
=============================== ========================== =============================
tick                            51.2 ns                    8 periods of ``ref_clk`` (6.4 ns)
rate resolution                 1/16 byte per tick         1.22 MB/s, about 10 Mb/s
1 Gb/s limit                    rate 102 (6.375 B/tick)    6.4 B/tick, 0.4% low
largest rate                    4,095.9 B/tick             80 GB/s, above the 64 GB/s link
largest burst                   32,704 bytes               511 x 64, below 2^15
stamp wrap                      419 us                     8,192 ticks
scrubber round                  210 us                     256 buckets x 16 ticks
scrubber cost at 1 GHz          one slot in 819 cycles     16 ticks x 51.2 cycles
=============================== ========================== =============================

The scrubber refills one bucket every 16 ticks without a request, so every
stamp is renewed within 4,096 ticks, inside the 8,192-tick wrap, at any core
clock. Overflow reaches the borrow pool when a bucket is refilled, at
admission or by the scrubber, so it arrives at most one scrubber round
late, in amounts that the pool cap bounds.

Tag per bank
~~~~~~~~~~~~

Tag ``t`` lives in bank ``t mod 4`` of the free map and of the tag context.
In every cycle each bank searches the free map as it stands in that cycle
and registers one candidate, its lowest free tag below ``TAGS``. A decision
may take a bank only when:

- the bank has a valid candidate,
- the bank was not taken by the decision at the previous edge, because the
  candidate registered at that edge was searched before the free-map bit
  of the taken tag was cleared,
- the bank is not written back by the completion whose C3 is the
  decision edge.

The allocation writes the tag context at the decision edge itself, whether
or not the request is granted, because a free tag's context is never read.
The completion pipeline writes back at its own edge C3, so the decision
registered at that edge must leave the completion's bank alone. The
completion pipeline gives the bank, and whether it writes back at all, in
the cycle that ends at its edge C2, and admission registers both at C2 for
the decision cycle. Only a write-back blocks a bank. A last completion frees
its tag without a write-back and blocks none.

The free-map bit is cleared at the decision edge and set at the edge C3 of
the completion that frees the tag. The freed tag becomes a candidate at the
next edge and can be taken by the decision two edges after C3, although
``ST`` counts it at C3 itself. A request that passes on counts but finds no
candidate fails with a tag need (see `Wake conditions`_).

One-cycle loops
~~~~~~~~~~~~~~~

The shared-credit count is the fixed one-cycle loop: ``SC`` plus the
credits released at this edge minus the credits taken, a compare, and the
grant. The shared-tag count, the borrow pool, and the tokens, stamp and
counts of a function decided in two successive cycles are loops of the same
shape.

A hold on the credit pool adds one compare to the shared-credit loop (see
`Shared-pool holds`_). The held part is added to the request's registered
excess ahead of the loop, and the sum is compared with the same reach of
``SC`` plus releases as the pool check, beside it. The compare's output
then masks the block by a hold, one gate level ahead of the grant. The
loop thus grows by about one gate level and two 14-bit compares on its
operand, about 100 cells. The shared-tag loop gains a compare of ``ST``
with 2, in parallel with the existing test for zero.

A request takes the tokens, stamp and counts left by older requests of its
function at three points, and the outcome equals that of deciding the
requests one at a time:

#. A1 registers every table value as it stands after the writes of its own
   edge, including the writes that land after the SRAM read was launched
   at A0.
#. At the edge at which the request enters the refill stage, it subtracts
   the relcopy write of that edge from its in-use count. When the refill
   stage holds an older entry of the same function while the request is in
   A1, the elapsed ticks are counted from that entry's sampled tick (0 or 1
   tick), and otherwise from the stamp read at A1.
#. The decision takes in-use and tokens from A2 when A2 holds a decision of
   the same function, and otherwise from its own registers. It then applies
   the release bus of its own cycle.

Values taken from A2 replace the request's own, including the relcopy
write that it applied on entering the refill stage, because that older
decision already counted every release up to its edge. A release is
therefore counted once.

Deferred store
--------------

The store holds 128 requests in ``u_defer0`` and ``u_defer1`` (128 bits a
slot: the 112-bit request and the 3-bit port). Slot ``s`` belongs to port
``s / 16``. A slot is reserved at E1 for the chosen port, travels with the
request, and is freed when the request is granted. A request occupies its
slot for the 6 cycles from E1 to E7 even when it passes at once, so a port
streaming one request a cycle holds 6 slots and keeps 10 for deferred
requests. Only a port whose 16 slots are taken stops, so a function that
exceeds its rate holds back its own port and no other.

Lists
~~~~~

Each function has a list of deferred requests, kept in flip-flops: a head
and a tail slot and a non-empty flag per function, and a next pointer per
slot, each record behind its own clock gate.

A function's requests are granted in the order in which they first enter
A0, whichever port they came from. New requests enter A0 in the order in
which the arbiter chose them. The lists keep that order by these rules:

- A new request of a function whose list is not empty at its decision is
  not decided. It fails and joins the tail.
- A head failure is a failing replay that was not already failed by an
  older head, or a failing new request of a function whose list is empty.
  The failing entry is then the head of its list, and the list waits (see
  `Wake conditions`_).
- At the edge of a head failure, every entry of the same function from A0
  to the refill stage fails without a decision, including the entry loaded
  into A0 at that edge. A failed replay keeps its place in the list, and
  failed new requests join the tail in pipeline order.

Wake conditions
~~~~~~~~~~~~~~~

When a head fails, it records one wake kind, that of the first check it
failed in the order of the table below, with the value that would pass it.
A replay that passes the recorded check and fails a later one records the
later one. The conditions are evaluated on the table values after each
edge, starting with the edge of the failure itself, and a wake never
reaches the streamer before the deferral that it answers.

================ ===================================================================
Failed check     Value recorded and wake
================ ===================================================================
own credits      the credits of the function still to be released before
                 ``U + c <= R + S``, counted down by each release of the function.
                 The list is woken when the count reaches zero.
tag bank         none. A request that passed on counts finds a free tag from its
                 failure edge on, so the list is woken at once.
tokens           wake tick ``stamp + ceil(shortfall / rate)``, capped at 4,096 ticks
                 so that a very slow bucket is rechecked once a scrubber round.
                 With borrowing enabled, also the shortfall rounded up to whole
                 bytes, and the list is woken before its tick when the borrow pool
                 covers it (see `Shared-pool holds`_).
shared credits   the shared part ``s``. The head is replayed speculatively (see
                 `Replay`_) and may take the hold of the pool (see
                 `Shared-pool holds`_).
shared tag       none, replayed speculatively like a shared-credit wait
================ ===================================================================

Each slot keeps the record of the head that it holds, 32 bits in all:

========== ===== ==============================================================
Field      Bits  Content
========== ===== ==============================================================
valid      1     the head in the slot waits
kind       3     own credits, at once, tokens, shared credits or shared tag
value      13    credits still to be released, wake tick, or shared part ``s``
bytes      13    token shortfall in whole bytes
borrow     1     borrowing enabled
released   1     the function has released since the record was made (see
                 `Replay`_)
========== ===== ==============================================================

A configuration write also wakes the two functions of the row that it
wrote, by turning the record of a waiting head into a wake at once, a head
that holds the shared pools included. The
record can be on its way to the slot, since it passes 13 stages after the
head's outcome. A write that finds a record of its function there turns it
into a wake at once too, or the write's wake would be lost and the head
would wait for its old tick. The wake tick is computed by a divider in
``rtp_defer`` that takes one quotient a cycle.

A woken replay of an own-credit or token wait normally passes the check
that woke it, because the function's own requests are held behind its
list, no other function can take its tokens or raise its in-use count, the
recorded shortfall can only shrink while it waits, and the borrow hold keeps
other functions off the pool that woke it (see `Shared-pool holds`_). The
replay can still fail on that check when a lowered borrow-pool cap cuts
the pool, or when a draw of another function, decided in the cycle of the
wake before the hold takes effect, takes the pool tokens. It then fails as
a head and waits again under its new record.

Replay
~~~~~~

Lists are served in two ways, both in the replay share of the admission
slots. A round robin visits the waiting heads, one a cycle, and for each
head it either wakes the list, replays the head alone, or passes it over.

=========================== =================================================
Head waits on               Served by
=========================== =================================================
own credits, tokens         the stream, once the wake condition holds
at once, with entries       the stream
behind it
at once, alone in its list  a speculative replay
shared credits, shared tag  a speculative replay, while its pool is live
=========================== =================================================

A pool is live while it covers the head's part (``SC`` at least the
recorded ``s``, or ``ST`` at least one), and for 255 cycles after any
release of shared credits or of a shared tag. Any release of the head's
own function, of credits or of a tag, also makes its wait live until its
next speculative replay is issued, because it can raise the head's reserved
part or open a reserved tag. A release that comes while the head's record
is on its way to the slot is kept in the record's released bit. A
speculative replay that
misses still takes an admission slot, and with the pool drained and
nothing coming back its misses would take the slots of requests that do
not need the pool, down to 0.874 grants a cycle with one head waiting. 255
cycles is longer than the gap between the bursts of releases at a host
latency of 200 cycles, so under overload the pool stays live. A release of
the head's own function gives it at most one replay. The rule keeps no
head waiting for ever. A part is at most 64 credits, and the shared
capacity is at least 321 credits and one tag, so while a pool does not
cover a part, outstanding reads hold its credits or tags, and their release
makes the pool live again. A head that its own reservation covers after a
release of its function is made live by that release.

The stream replays a woken list one entry a cycle along its next pointers.
It stays woken after a grant and goes on with entries that join its tail.
A stream launches at most 16 entries a wake. When all of them are granted
and entries remain, the list waits again with a wake at once, so that other
lists are served in between. A replay that fails on its own checks is a
head failure (see `Lists`_), and the stream restarts from the head when the
new condition holds.

The streamer never issues an entry whose previous replay is still in the
pipeline. After a wake it restarts at the head, and it waits on an entry
that is still in the pipeline rather than skip it. The first replay after a
wake is marked as a restart. From a head failure until that marked replay
arrives, admission fails every replay of the function, and each keeps its
place. A replay issued before the failure therefore can never be decided
ahead of the head.

A speculative replay decides the head alone and keeps its record while it
is in flight. The round robin passes over a head that has a replay in
flight, and the stream never wakes it, so a head has at most one replay in
the pipeline and is never granted twice. The outcome is one of three:

- The head is granted. Its slot is freed, and the next entry, if any,
  becomes the head with a wake at once.
- The head misses on shared credits, a shared tag, its tag bank or the
  order of its function. It keeps its record and its place, and its miss
  count rises by one, up to 3.
- The head fails on its own credits or tokens. It waits again under a new
  record, as a head failure.

Speculative replays and the stream take the replay share in turn. Under a
sustained overload, where every
admission slot holds a request, a replay reaches the decision at nearly
every edge at which credits are released, and the credits are taken at the
edge of their release.

Shared-pool holds
~~~~~~~~~~~~~~~~~

A speculative replay is decided against the pool as it stands, so a head
that needs a large shared part could miss again and again while small
draws take the credits or tags as they come back. A hold prevents that. A
head that has missed 3 times is starved. One head at a time holds both
shared pools, whatever its record names, because a head recorded on one
pool can go on to miss on the other. While no head holds, a pointer steps
through the slots, one a cycle from the last holder's, and the first
starved head that it meets takes the hold. A starved head that the round
robin wakes in that cycle is passed by, because the stream replays it, and
a hold beside the stream would replay it twice. The hold keeps 64 credits,
the largest part, and one shared tag. A miss of the held head on credits then
sets the part to its own shared part ``s``. While a head holds:

- the held head is replayed again as soon as its previous replay is
  decided and the speculative register is free, ahead of the round robin,
  while the pool on which it waits is live (see `Replay`_), with the held
  part in place of ``s``, or its record is a wake at once. It waits on the
  pool that its record names until its first miss under the hold, and then
  on the pool of its last miss. The other pool is not consulted, because
  the head's own reservation can cover it. After a miss on its tag bank or
  its order it is replayed at once, because it passed on both pools;
- while a replay of the held head is in flight, a shared draw of another
  function passes only when it leaves the held part free
  (``SC - s_other >= s`` after the releases of its edge), and a shared tag
  of another function only when it leaves one shared tag free;
- once the held head has missed twice while it holds, the held part is
  kept in the same way whether a replay is in flight or not;
- the hold ends when the held head is granted, or when it fails on its
  own credits or tokens and waits under a new record. A miss keeps the
  hold.

Because one head holds both pools, no two holds can wait on each other.
With two holders, one of each pool, they could: with one shared tag and the
shared-credit capacity at its floor of 321 credits under the first change
order, a tag holder that needs 64 credits beside a credit holder's 64 would
need 385 free credits, while the credit holder would need the tag that the
tag holder keeps.

A held head is granted by its first replay that is decided with its part
free and its tag bank open. Each replay is launched in the cycle after the
previous one is decided, 7 cycles apart, plus one cycle for each admission
slot that a new request, the scrubber or a configuration operation takes
first. Once the held head keeps its part at all times, it is therefore
granted by the replay that follows the edge at which the free shared
credits first cover ``s``, within 7 to 8 cycles under a steady stream of
new requests, unless its tag bank is blocked at that decision.

This gives a bound on the wait of a read that heads its list and waits on
shared credits, for a host that answers every read within ``L`` cycles.
``D`` is the time from a grant's decision edge to the release of its
credits (see `Rates under a slow host`_).

#. The head misses at most 3 times before it is starved, one replay a
   round of the scanner. A round visits each waiting head once and takes at
   most two cycles a head, or 40 where the head's list is streamed (16
   launches two cycles apart and the last one's decision), 5,120 cycles for
   the 128 slots.
#. Holds are taken one at a time in the order of the stepping pointer, so
   at most 127 other heads hold first. The pointer reaches the next starved
   head within 128 cycles of a hold's end, and a hold lasts at most
   ``L + D + 24`` cycles: two misses of 8 cycles before the part is kept at
   all times, at most one round trip of the host before enough credits come
   back (the shared capacity is at least 321 credits, so they are in
   flight), and one more replay.
#. The held head is then granted.

At ``L`` = 64 and ``D`` = 6 the bound is 3 x 5,120 + 128 x (128 + 94) =
43,776 cycles. It is loose, because it assumes that every list is streamed
and every other head is starved and holds first. The mixed phase of the slow-host run checks every 4 KB read
against it, counted from the later of its acceptance and the grant of the
previous read of its function.

The borrow pool has a simpler hold. When the round robin wakes a list
because the pool covers its shortfall, the borrow draws of every other
function fail until the held slot's replay is decided, so no other borrower
can empty the pool between the wake and the replay. No other list is woken
by the pool while the hold lasts.

Rules the design keeps
----------------------

The rules below close cases in which a request could be over-admitted or
could never be granted. The refusals that they need are listed, with their
status codes, in the interface specification (*Rules for writes*).

1. A reservation increase beyond the shared credits or tags free at that
   moment, after that cycle's releases, is refused.
2. For the deficit refill and for gaining weight, a waiting port has a
   valid head and a free deferred slot.
3. A head that waits on shared credits or a shared tag is replayed
   speculatively, and after 3 misses it may take the hold of both shared
   pools, one head at a time. Shared draws of other functions then leave its
   part and one shared tag free while its replay is in flight, and at all
   times once it has missed twice while holding, until it is granted.
   Borrow draws of every other function fail while a list
   woken by the borrow pool is replayed.
4. A zero rate is refused, and so is any reservation that leaves the shared
   pools with a capacity below one tag or 321 credits. The floor of 321 is
   the first change order's threshold of 256, plus 64 credits for the
   largest request, plus one. Under that change a function past its
   reservation may draw only while more than 256 shared credits remain free
   after the draw, and a 64-credit draw from an idle pool of 321 leaves 257.
5. A completion for a tag that is not outstanding, including frees in
   flight, changes no state and gives one return with last and error set.
6. A function with borrowing enabled is also woken when the borrow pool
   covers its head's token shortfall, such lists one at a time in round
   robin.

With these rules and the refusals of quotas whose reservation and cap
together fall short of 64 credits, of bursts below 4,096 bytes and of
weights below 4,096 bytes, every head can eventually be granted.

Completion handling
-------------------

Edge C0 is the rising edge at which ``cpl_valid`` and ``cpl_ready`` are both
high.

====== ====================================================================
Edge   Work
====== ====================================================================
C0     header registered, outstanding map checked for the tag
C0 + 1 tag-context read of row ``tag / 4`` in bank ``tag mod 4``
C1     context registered (C0 + 2), release row of ``u_quota_rel`` read
C2     bytes outstanding, credits to release and write-back flag registered
       (C0 + 3)
C3     release to the pools and counts, tag freed on the last completion or
       context written back otherwise, relcopy written, return registered
       (C0 + 4)
====== ====================================================================

A completion of ``bytes`` leaves ``bo' = bo - bytes`` outstanding, where
``bo`` is the tag's bytes outstanding.

- When ``bo' > 0`` and the status is successful, the completion releases
  ``held - ceil(bo' / 64)`` credits, shared credits first.
- When ``bo' <= 0`` or the status is unsuccessful, the completion is the
  last one. It releases every credit that the tag holds, frees the tag and
  sets ``last`` in the return. An unsuccessful status also sets ``error``.

For a 4,096-byte read returned in 256-byte completions, each completion
releases 4 credits and the sixteenth releases the rest. Released credits
and tags count in the admission decision registered at the same edge C3,
both in the function's counts and in the shared pools. A completion on a
tag that is not outstanding follows rule 5 above. The outstanding map (512
bits in ``rtp_cpl``) is set at the edge that samples the tag's grant and
cleared at the edge that accepts its ending completion, with the ending
completions still in stages C0 to C2 forwarded to the check.

Configuration
-------------

``rtp_cfg`` parses one request packet at a time and answers it before it
accepts the next. Weights (table 2) and counters (table 4) are local. An
operation on tables 0, 1 or 3 is handed to admission and takes one
admission slot, so it is ordered with the requests around it. The four
slots after it are left empty, so that no request is within four cycles of
the operation and the table rows that it writes need no forwarding. Each
such operation therefore costs five slots. The
refusal rules and the effect of each write are specified in the interface
specification (*Rules for writes*). Each refusal exists so that every head
can eventually be granted or the buffer is never over-committed.

Clocks, resets and test
-----------------------

=========== ============ ============================================================
Clock       Frequency    Use
=========== ============ ============================================================
``clk``     1.0 GHz      every port and the core, from the PCIe Gen5 x16 controller's
                         512-bit datapath
``ref_clk`` 156.25 MHz   tick divider and Gray count, asynchronous to ``clk``
both        100 MHz      scan shift
=========== ============ ============================================================

``ref_clk`` advances a tick every 8 cycles and publishes a 16-bit Gray
tick count and a running flag, each bit through a two-stage ``rtp_sync``.
Because the count changes once per tick, ``clk`` samples it coherently
while every value stays for two of its cycles, which holds for a ``clk``
of 2 / 51.2 ns (about 40 MHz) or faster. The core keeps its own monotonic tick count. It
advances only while the running flag is set and the observed count is one
above the last, and otherwise takes the observed count as a new baseline
without advancing. The 17 crossing paths are bounded by a maximum delay of
one ``clk`` period (1.0 ns) rather than cut, so their skew stays within one
sample.

Each reset is asserted asynchronously at its pin and released after two
stages of ``rtp_reset_sync`` in its own domain (``rst_n`` into ``clk``,
``ref_rst_n`` into ``ref_clk``, and ``rst_n`` into ``ref_clk`` to clear the
divider and count). Each unit registers its reset once more. Tick 1 after
``rst_n`` therefore comes on the 11th ``ref_clk`` edge after release: two
synchronizer stages, the register in ``rtp_timebase`` and eight divider
cycles. Every other flip-flop has a synchronous reset, because the scan
flip-flops of ASAP7 have no asynchronous one. SRAM contents are not reset.
After ``rst_n``, ``rtp_cfg`` writes one row of every table per cycle for
128 cycles, and then holds grants until the completion port has been
quiet for ``DRAIN_CYCLES``. The behaviour of each reset alone, as seen at
the ports, is given in the interface specification (*Resets*).

Scan replaces every flip-flop except the synchronizer stages, with 15
chains on ``clk`` and one on ``ref_clk``, so no chain crosses a domain.
About 16,000 flip-flops give chains of about 1,070 on ``clk`` (10.7 us a
load at 100 MHz) and one of about 40 on ``ref_clk``. The chains are
stitched by location after a first global placement. ``test_mode`` holds every clock
gate open through its test enable, and both resets are held released
during shift. Clock gates are ``ICGx1`` cells behind ``rtp_clock_gate``,
one per deferred-store record and one per wide pipeline register group.

Memories
--------

All twelve SRAMs are ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on one
long edge in M4) behind ``rtp_sram_2p``, with one read and one write port
and read data one cycle after the read enable. A read of a row that is
written at the same edge returns unknown data on the written bits, so the
RTL forwards every value that such a read would miss.

==================== ================================================ ============== ==============
Instances            Word (per function: row ``f / 2``,               Reader         Writer
                     bits ``[32 x (f mod 2) +: 32]``)
==================== ================================================ ============== ==============
``u_tagctx0..3``     tag ``t`` in bank ``t mod 4``, row ``t / 4``:    completion     allocation
                     [7:0] func, [18:8] queue, [34:19] stag,                         (whole word),
                     [41:35] credits held, [48:42] shared credits                    completion
                     held, [61:49] bytes outstanding, [62] shared                    (fields)
                     tag, [63] zero
``u_quota_cfg``      [7:0] reserved tags, [19:8] reserved credits,    admission,     configuration
                     [31:20] shared cap                               configuration
``u_quota_grant``    [11:0] credits (mod 4,096), [21:12] tags         admission      admission
                     (mod 1,024)
``u_quota_rel``      as ``u_quota_grant``, released counts            completion     completion
``u_quota_relcopy``  copy of ``u_quota_rel``                          admission      completion
``u_bucket_cfg``     [15:0] rate, [24:16] burst, [25] borrow enable   admission,     configuration
                                                                      configuration
``u_bucket_state``   [18:0] tokens, [31:19] stamp                     admission      admission
``u_defer0..1``      slot ``s`` at row ``s``: request and port,       replay         enqueue
                     128 bits over the pair
==================== ================================================ ============== ==============

The tag context has two writers, because the allocator never takes the
bank that the completion pipeline writes at the same edge. The
configuration tables have two readers, because a configuration access
takes an admission slot that no request uses. Rows shared by two functions
are written under the bit mask.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge north, at a starting
utilization of 46%, low because the block is wire-bound.

================================= =============== ==========================================
Quantity                          Value           Derivation
================================= =============== ==========================================
flip-flop area                    5,840 um2       16,000 x 0.365 um2 (``SDFHx1``)
other cell area                   2,860 um2       35,800 x 0.08 um2
SRAM area                         3,371 um2       12 x 8.36 x 33.6 um
core area                         26,250 um2      (5,840 + 2,860 + 3,371) / 0.46
core outline                      229 x 114.5 um  2:1, 4,240 sites of 0.054 um by 424 rows
                                                  of 0.27 um (228.96 x 114.48 um)
signal pins                       1,280           912 ingress, 134 configuration, 38 clock,
                                                  reset and test, 101 completion, 95 grant
mean pin spacing                  0.179 um        229 um / 1,280 (0.188 um in the layout)
================================= =============== ==========================================

The figures are derived and the first synthesis replaces the cell area.

Pins
~~~~

Every signal and clock pin is on the north edge, in the hub's order from
west to east. Pins alternate between M5 and M7, so each layer carries a pin
every 0.36 um, about one in 7.5 M5 tracks (0.048 um pitch) and one in 5.6
M7 tracks (0.064 um pitch). At the mean spacing the groups take these
spans:

=================================== ======= ================
Group                               Pins    Span (um)
=================================== ======= ================
ingress 0 to 7                      912     0 to 163
configuration                       134     163 to 187
clocks, resets and test             38      187 to 194
completions                         101     194 to 212
grants                              95      212 to 229
=================================== ======= ================

Regions
~~~~~~~

The skid buffers sit in a band under their own pins. The request mux is a
tree that merges neighbouring ports along that band, with its root near
the middle of the ingress span, so the widest buses stay short. The
arbiter and the admission pipeline sit in the middle band, east of centre,
with the deferred-store logic west of them. Completion, tag allocation and
the grant register sit in the east, under their pins. The area around
admission and the arbiter is kept at lower density so that ECO cells can
be placed near their logic.

SRAMs
~~~~~

The SRAMs stand in the south third (38 um of the 114.5 um height) as six
back-to-back pairs, one macro in R0 and its partner in MY, so that the pin
edges of a pair face outward. Six pairs are 100.3 um wide, which leaves
128.6 um for seven channels. Each pin edge must face a channel of at least
10 um, and rows narrower than 14 um beside a macro get no tap cells, so the
two outer channels are 14 um and the five inner ones 20.1 um. An inner
channel carries the 420 signal pins of two facing macros north, against
about 420 M5 and 310 M7 tracks.

=========== ===================================== ================= =============
Pair        Macros                                User              x (um)
=========== ===================================== ================= =============
1           ``u_defer0``, ``u_defer1``            deferred store    14 to 30.7
2           ``u_quota_cfg``, ``u_quota_grant``    admission         50.8 to 67.5
3           ``u_bucket_cfg``, ``u_bucket_state``  admission         87.6 to 104.4
4           ``u_quota_relcopy``, ``u_quota_rel``  admission and     124.5 to 141.2
                                                  completion
5           ``u_tagctx0``, ``u_tagctx1``          completion        161.3 to 178.0
6           ``u_tagctx2``, ``u_tagctx3``          completion        198.1 to 214.8
=========== ===================================== ================= =============

``u_quota_rel`` and ``u_quota_relcopy`` form one pair because the completion
pipeline writes both with the same data. Every macro is placed by a query
of its instance name.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has rails on
M1 and M2, straps on M5 (0.12 um) and M6 (0.288 um) at 5.4 um pitch, on
M7 (0.544 um) at 10.8 um pitch, and a mesh of 1.6 um straps at 10.8 um
pitch on M8 and M9 (run ``grid-2``). The SRAMs' M4 supply stripes meet M5 straps of a macro
grid over each macro. The supply pins are the M9 straps. The M5 and M6
straps take about 18% of those layers' tracks.

The specification allows a static drop of 3% per rail, 21 mV at 0.7 V,
taking each SRAM at 2 mW. The power figures below are derived estimates,
and the SRAM figure rests on the given 2 mW, since the SRAM model is
typical-only.

=========================== =========== ================================================
Consumer                    Power (mW)  Derivation
=========================== =========== ================================================
SRAMs                       24          12 x 2 mW
flip-flops                  7           5,200 ungated x 1.2 fJ a cycle, gated deferred
                                        store nearly idle
clock tree                  4           about half of the sink power
logic                       5           35,800 cells, 0.1 activity, 1.5 fJ a toggle
total                       40          57 mA at 0.7 V
=========================== =========== ================================================

The SRAM band is the hot spot, at about 10 uA/um2 against 1.3 uA/um2 for
the logic. The budget per rail and the drops derived from the platform's
resistance per layer are:

=============================== =========== ===============================================
Level                           Budget (mV) Derived drop
=============================== =========== ===============================================
M1 and M2 rails, V1 to V4       2           under 0.1 mV over 2.16 um between M5 straps
M5 straps and macro grid        4           0.2 mV along an M5 strap over an SRAM, 0.2 mV
                                            through its V4 cuts (2.9 mA a macro)
M6 and M7 straps                5           0.13 mV over 10.8 um between M8 connections
M8 and M9 mesh                  7           not derived, no resistance given for M8 and M9
reserve                         3
total                           21
=============================== =========== ===============================================

The static IR analysis at sign-off, with the sustained workload's activity,
measures the real drop.

Timing budget
-------------

The setup corner is SS at 0.63 V and 100 C with 5% OCV and 30 ps of setup
uncertainty, with scan flip-flops and clock gates in place. Hold is checked
at SS and FF with 8 ps of uncertainty. Cell delays are those of the LVT
library at SS. SLVT is limited to 32% of the cells and used only on the
one-cycle loops.

=============================== ========== =================================================
Item                            ps         Derivation
=============================== ========== =================================================
clock period                    1,000
setup uncertainty               -30        specification
flip-flop clock to output       -60        ``SDFHx1``, 20 ps slew, 1.4 fF
flip-flop setup                 -25        ``SDFHx1``
local skew on the loops         -20        clock tree target
OCV on the remaining path       -41        5% of 824
logic and wire                  824        about 30 levels at 20 ps with wire
ECO reserve on the two loops    -60        kept in the base revision
=============================== ========== =================================================

The long paths are the one-cycle loops in A2, the 128-bit search per bank
of the free map, the deficit arbiter and the SRAM outputs. The first change
order adds a compare and an AND to the shared-credit loop and the second
adds a round-up to the arbiter's charge, so both loops must keep 60 ps of
setup slack in the base revision, which leaves them 764 ps of logic and
wire. The SRAM output path is 218 ps in the typical-only model plus up to
60 um of wire and the forwarding multiplexers of A1. Its slack is an
estimate until a slow-corner SRAM view exists.

=============================== ===== ====== ==================================
Port group                      In    Out    Internal budget (derived)
=============================== ===== ====== ==================================
ingress                         400   400    570 ps in and out
configuration                   350   400    620 ps in, 570 ps out
completions                     550   400    420 ps in, 570 ps out
grants                                450    520 ps from the grant register
=============================== ===== ====== ==================================

Every port is registered next to its pins.

Sizing
------

``TAGS`` is the sizing parameter. 512 tags of 256 bytes cover the host's
2 us read latency at the link's 64 GB/s, since 64 GB/s x 2 us = 128 KB =
512 x 256 bytes. ``CREDITS`` (2,048 x 64 bytes) holds the same 128 KB. The
four 128-row tag-context SRAMs hold at most 512 contexts, so ``TAGS`` can
range from 384 to 512 in steps of 4, one tag per bank. At 384 tags the
block still carries 49 GB/s of 256-byte reads, 77% of the link. The
specification's range extends to 768, which the fixed set of twelve SRAMs
cannot hold. The first synthesis at 512 tags exceeded the estimate of
about 50,000 cells, and the planned size was corrected to its count (see
Units) rather than logic removed.

Rates under a slow host
~~~~~~~~~~~~~~~~~~~~~~~

When the host answers slowly, the grant rate is bound by the reads that can
be in flight. A read holds its credits and its tag from the edge that
decides its grant to the edge that releases them, ``L + D`` edges, where
``L`` is the host latency, counted from the edge that samples ``gnt_valid``
to the edge that accepts the read's completion, and ``D`` = 6. The decision
is registered at E6, the grant register loads at E7 and ``gnt_valid`` is
sampled at E8, two edges after the decision. The release comes at C3, four
edges after the completion's C0, and the decision registered at that same
edge can use it. With ``N`` reads in flight at most, the block grants at
most ``min(1, N / (L + D))`` reads a cycle.

For reads of ``c`` credits each, ``N = min(TAGS, CREDITS / c)``: 32 reads
of 4,096 bytes, and 512 reads of 256 bytes, for which tags and credits bind
together. A freed tag can be taken only two edges after its release (see
`Tag per bank`_), so where the tags bind, the round trip of a tag is two
edges longer, which lowers the bound at ``L`` = 2,000 by 0.1%. With the
first change order every shared draw must leave more than 256 credits free,
so the reads in flight hold at most 2,048 - 257 = 1,791 credits and
``N = floor(1,791 / c)``: 27 reads of 4,096 bytes and 447 of 256 bytes.

A mix of lengths is bound in credits a cycle, by ``N_credits / (L + D)``
(2,048 credits, 1,791 with the floor) and by the credits that one grant a
cycle carries. At the reset weights every waiting port is granted 4,096
bytes a round of the arbiter, so four ports of 256-byte reads and four of
4,096-byte reads take 68 grants and 512 credits a round, 7.53 credits a
grant. The credits in flight bind such a mix only when ``L + D`` exceeds
2,048 / 7.53 = 272 cycles (238 with the floor).

=============================== ========= ========= ========= ==========
Reads                           ``L``     ``L + D`` Base      Floor
=============================== ========= ========= ========= ==========
4,096 bytes                     24        30        1.000     0.900
4,096 bytes                     32        38        0.842     0.711
4,096 bytes                     64        70        0.457     0.386
4,096 bytes                     200       206       0.155     0.131
256 bytes                       2,000     2,006     0.255     0.223
mix, in credits a cycle         64        70        7.53      7.53
=============================== ========= ========= ========= ==========

The bounds are in grants a cycle except for the mix. The testbench
measures each case and holds it to 0.98 of its bound.
