Protocol models
===============

The ordering, replay and hold rules of admission and the deferred store,
and the forwarding in the admission pipeline, are checked with two small
Murphi models under ``model/``. They are run with Rumur, an explicit-state
model checker, at the smallest sizes at which two lists are replayed
speculatively at once, a held head keeps its part at all times, and a held
head misses on a shared tag. The models are not part of CI.

``model/rtp_messages.m`` treats each unit as a state machine that exchanges
messages: request, replay, speculative replay, grant, deferral, miss, wake,
completion and release. A message that arrives in a state that does not
expect it is an error.

``model/rtp_admit_pipe.m`` steps the admission pipeline one clock cycle per
rule, with its tables and only the stalls and bypasses of the architecture.
It is run twice, once with the tag reservation that a miss on a shared tag
needs and once with the token bucket (``rtp_admit_bucket``).

Running the models
------------------

You run the three models from the repository with ``make model``, or
directly:

.. code-block:: sh

   make -C model

Rumur writes the C verifier into ``MODEL_BUILD`` (default ``build/model``,
which you can point elsewhere on the command line). The verifier keeps its
states unpacked, which is faster, and is compiled with ``-O2 -mcx16`` and
run with two threads. The Makefile first writes each model's source there,
with the sed edits of its run. A model passes only when its verifier
reports ``No error found`` within the time limit of 300 s, which also needs
every cover property to be hit. A missing ``rumur`` or C compiler, a
counterexample, a cover that is not hit, a crash or the time limit fails
the target. Each log is kept as ``MODEL_BUILD/NAME.log``.

``make -C model faults`` seeds each fault of `Seeded faults`_ into a copy of
its model and fails unless the copy gives a counterexample from the check
that the fault names. Each copy is searched on one thread, so that its
first error is the same on every run and its trace is the shortest. Use it
after you change a model, to see that the checks still find each fault.
``make -C model pointer`` runs the three models in the design's form of the
hold (see `Holds`_).

Holds
-----

Both models keep one hold of both shared pools, as the design does. While
no head holds, a starved head may take the hold, in the pipeline model
except at the edge of its own decision. The hold keeps two units, the
largest read, and one shared tag. A miss of the held head on shared
credits sets the part to the head's shared part, a miss on a shared tag
sets it to zero, and a miss on its tag bank or on the order leaves it. While
the held head's replay is in flight, and at all times once the head has
missed twice while holding, a shared draw of another function passes only
when it leaves the part free, and a shared tag of another function only
when it leaves one shared tag free. The held head is replayed alone
whenever it has no replay in flight, and the stream never wakes it. The
hold ends at the held head's grant or head failure.

Two rules are modelled more loosely than the design has them, so that
``make model`` stays well inside the time limit:

- The standard runs have no pointer. Any starved head may take a free hold
  at any time, which covers the order of the pointer and every delay before
  the pointer reaches a head. In the RTL that delay can be 128 cycles, which
  a pointer over the two slots of a model would never show.
- A head is starved after one miss, not three. Because the hold may be
  taken at any later time, a head that has missed once can do everything
  that a head that has missed three times can, so the models cover the
  count of three.

Two rules of the design are not modelled. The RTL keeps the held part
after a miss on a shared tag, where the models set it to zero, so the
models let other functions take credits that the RTL keeps for the held
head. And the RTL replays a head that waits on a shared pool only while
the pool is live (see the plan's Replay), where the models may replay it
at any time. Both make the models' behaviour wider than the RTL's for the
order, single-grant and conservation checks, but not for deadlock, which
the live-pool rule could in principle add. The plan argues why it does
not, and the slowhost run and the review's cases exercise it.

The pointer runs check the design's form, in which a pointer steps through
the slots while no head holds (one slot a cycle in the pipeline model) and
gives the hold to the first starved head that it meets, after three
misses. They have about twice the states of the standard runs (see
`Results`_), so you give them a longer time limit on a loaded machine:

.. code-block:: sh

   make -C model pointer MODEL_TIME_LIMIT=900

Under the draft rules a head could take only the hold of the pool that its
record named. Both models then found a head recorded on shared credits, or
waiting at once, whose replays went on to miss on the shared tags, so it
never took the tag hold while other functions took each tag as it came
back. One hold of both pools closes the case. Fault ``hold_credits`` brings
it back, and its directed test is given under `Seeded faults`_.

Message model
-------------

The agents are the queue-engine ports, the admission input (one ordered
queue that carries new requests and replays), admission with the tag
allocator and the credit counts, the deferred store with its lists, head
records, hold and replay streamer, and the completion unit. Every channel
is in order. Admission reads the hold and the heads in flight from the
store directly, as the RTL does over wires.

================= ======================= ========================================
Message           From, to                Expected when
================= ======================= ========================================
request           port, admission         the slot of the port was issued
replay            store, admission        the slot is being streamed, and a replay
                                          marked as a restart only after a wake
speculative       store, admission        the slot is a head that holds, or waits
replay                                    on shared credits, a shared tag, or at
                                          once alone, and the list is not being
                                          woken
grant             admission, store        the slot is a new request, or a replay at
                                          the head of its list
deferral          admission, store        a new request that was issued, or a replay
                                          that was replayed, a head failure only on
                                          a list that is not already waiting or
                                          from a speculative replay
miss              admission, store        a speculative replay of the list's head
wake              admission, store        the list waits on its own credits
completion        host, completion        the tag is outstanding (the host sends no
                                          other)
release           completion, admission   the tag is outstanding or closing, and the
                                          function holds the released credits
================= ======================= ========================================

A new request of a function whose list is not empty is deferred without a
decision and joins the tail. The store streams a list whose head waits at
once with entries behind it, unless that head holds. It may replay an
eligible head alone at any time, which covers every order of its round
robin and the held head's turn ahead of it.

Sizes: two functions, two ports with one deferred-store slot each, two
tags, a shared pool of two units and reads of one or two units. A unit
stands for 32 credits (2 KB), so two units are a 4 KB read. Function 0 has
a reservation of one unit and a cap of one unit, function 1 no reservation
and a cap of two units, which are the smallest quotas that the
configuration rules accept. With a pool of three units the shared parts
that the caps allow (one and two units) always fit, so no head ever waited
on shared credits. With two units and two tags a head of either function
can wait on either pool.

Checks:

- grants of one function leave in the order in which its requests entered
  admission;
- the shared free count plus the shared credits held by tags and in flight
  on the release channel equals the pool, and the free tags plus the tags
  outstanding or closing equal the tags;
- the in-use count of each function equals the credits that its tags hold;
- the reserved part held stays within the reservation, and in-use stays
  within reservation plus cap;
- a grant finds a free tag, and a tag is released only while outstanding;
- a head has at most one replay between the store and its outcome, and a
  slot is granted only as an issued request or as the head of its list, so
  no read is granted twice;
- a held head misses only on a pool that its hold keeps (the record check);
- from every reachable state a state is reachable in which every list is
  empty, admission is open for every function and no head holds (Rumur
  ``liveness``).

Cover properties require two lists with speculative replays in flight at
once, a hold that keeps its part at all times, and a held head that misses
on a shared tag.

The model leaves out the token bucket, cycle timing, tag banks, tag
reservations, the arbiter's deficits, configuration writes and their wakes
(including a wake that reaches a record on its way to its slot), the borrow
pool and its hold, the stream's budget of 16, the scrubber and resets. An
error completion is the same as a last completion here.

Pipeline model
--------------

Each rule firing is one cycle. Its choices are the A0 source (a bubble, the
next replay of a woken list, a speculative replay of a head, or a new
request on a port with a free slot), a completion that enters C2 for any
outstanding tag (partial while the tag holds more than one unit, or last),
and, in the bucket run, a tick. A second rule lets a starved head take a
free hold between two cycles, except when its decision is at the next
edge.

======== =============================================================
Register Contents
======== =============================================================
A0       slot, replay and speculative flags, killed flag
A1       table values after every write at its edge (in-use, tokens,
         stamp age), and whether a tick fell on that edge
R        refill result (elapsed ticks), in-use with the relcopy write of
         its edge applied, sample age
A2       decision: function, granted, tag, in-use and tokens after it
C2       completion whose release, free and write-back land at the next
         edge (C3)
======== =============================================================

The tables are the in-use count per function (granted minus relcopy), the
tokens and stamp age of the bucket, the shared free credits and tags, the
tag free map and contexts (with the shared-tag bit), one registered
candidate per bank, the deferred lists with one record and a miss count
per head, and the hold with its part and its misses while holding.

Sizes of the first run: two functions, two ports with one slot each, three
tags in two banks (tag t in bank t mod 2), a shared pool of three units, no
rate limit. Port 0 carries reads of function 0 of one or two units, and
port 1 reads of either function of one unit. Function 0 reserves one tag
and has a cap of two units, function 1 has a cap of three units. A head
misses on a shared tag only while the shared tags are out and a tag
reserved for another function is free, because otherwise its tag bank
fails first. Function 1 must therefore hold both shared tags and still pass
its cap, which needs the tag reservation and the larger cap. With reads of
two units on port 1 as well, the run had 2.5 million states and took 98 s
at a load average of 36. That leaves too little margin on a shared machine,
where the bucket run's 4.0 million states took 298 s.

The bucket run adds a bucket of two units with a rate of one unit per tick
for function 0, and gives up the tag reservation, function 1's larger cap
and the third tag (see `Results`_ for the trial with three tags). Without a
reserved tag no tag is free once the shared tags are out, so a head fails
on its tag bank first and never misses on a shared tag. The bucket run
therefore passes that cover by its configuration.

Checks:

- at every decision the in-use count equals the credits that the tags of
  the function hold, so a release is counted exactly once;
- at every decision of a rate-limited function the tokens equal a
  reference bucket that is refilled in sample order, so a refill is counted
  exactly once;
- the chosen tag is free, so no tag is granted twice while outstanding;
- the allocation and the completion never write one tag-context bank at one
  edge;
- grants of one function leave in order, a replay is granted only at the
  head of its list, and a replay is decided only for a slot that is being
  replayed, so a granted head is never decided again;
- a slot is in at most one stage from A0 to R, so a head never has two
  replays in flight;
- every occupied slot is in flight as a new request or in its function's
  list, and a request never joins an empty list without a record;
- the shared free credits plus the units held and in C2 equal the pool, the
  shared free tags plus the shared tags outstanding equal the shared tags,
  and in-use stays within the cap;
- a held head misses only on a pool that its hold keeps (the record check);
- once the pipeline, C2 and every tag are idle and the bucket is full,
  every list is empty or can be replayed, and one of the heads would pass
  its checks beside the hold.

Cover properties require the same three scenarios as in the message model.

The model leaves out the following, to stay inside the time limit:

- the SRAM output stage (E3), so an entry goes from A0 to A1 in one edge;
- the grant register, except for the check of the allocation write at the
  edge after the decision;
- C0 and C1, and the completion pipeline's own context forwarding;
- credit reservations (the message model covers the split draw), and the
  forwarding of the tag count, which is taken from the contexts;
- the 13 stages that a record takes to its slot, and configuration wakes,
  including one that reaches a record on its way to its slot;
- the speculative register, the order of the round robin and the hold
  pointer. A0 takes any available source, which covers every order that
  the slot scheduler gives and more. A head is in flight from A0 to its
  decision rather than from the register load to its outcome;
- a head that waits at once with entries behind it and is taken by the
  hold before the round robin wakes its list. The model wakes such a list
  at the edge at which its condition holds. In the RTL the stream then
  replays the held head, and its outcome ends the hold;
- the stream's budget of 16 and the single stream (here both lists can
  stream at once);
- the borrow pool and its hold, the scrubber, the configuration slot and
  the arbiter;
- a rate limit on function 1, and requests of function 1 on port 0;
- the reachability form of deadlock freedom. Rumur's ``liveness`` check did
  not finish within 5 minutes at earlier, smaller sizes, so the quiet-state
  invariant stands in for it. Any state can reach a quiet one, because
  every source is optional and every outstanding tag can complete.

A tick may arrive in any cycle of the bucket run, which is more often than
the block sees (one in about 51 cycles). Between any two samples of one
function this covers both no tick and one tick.

Results
-------

The figures come from ``make model``, ``make -C model pointer
MODEL_TIME_LIMIT=900`` and ``make -C model faults`` at commit 133e6c0, with
Rumur 2025.02.02 on two threads, on a machine shared with other jobs (load
average 34 to 48). No check fails on the final rules.

============================ ========= =========== ===== ==============
Run                          States    Rules fired Time  Result
============================ ========= =========== ===== ==============
``rtp_messages``             3,708,243 11,706,416  98 s  No error found
``rtp_admit_pipe``           1,010,655 3,910,837   40 s  No error found
``rtp_admit_bucket``         1,289,277 7,554,100   82 s  No error found
``rtp_messages_pointer``     7,723,254 24,317,326  215 s No error found
``rtp_admit_pipe_pointer``   2,080,984 7,878,989   92 s  No error found
``rtp_admit_bucket_pointer`` 2,761,019 15,987,196  155 s No error found
============================ ========= =========== ===== ==============

The message model's times include its ``liveness`` proof, which took 41 s
after 57 s of search in the standard run. Peak memory was 302 MB, 74 MB and
90 MB in the standard runs and 621 MB, 150 MB and 188 MB in the pointer
runs. Every cover was hit. Each seeded copy gave its counterexample, in
72 s for the seven.

The sizes were chosen from these trials of the same models, on the same
machine at load averages between 5 and 90. The message model's trials kept
packed states, which took about 10% longer. Every trial found no error.

==================== ========================================= ========== ========
Model                Trial                                     States     Time
==================== ========================================= ========== ========
``rtp_messages``     pointer, starved after one miss           5,351,166  183 s
``rtp_messages``     free take, starved after three misses     5,094,919  189 s
``rtp_admit_pipe``   reads of two units on port 1              2,464,990  98 s
``rtp_admit_bucket`` three tags                                3,994,384  298 s
==================== ========================================= ========== ========

Rules the models assume
-----------------------

The models assume the following rules, which the specification states
under *Admission* and *Deferred store*.

#. A function's grant order is the order in which its requests enter A0,
   whichever port they came from.
#. A new request of a function whose list is not empty fails without a
   decision and joins the tail. It still writes back its tokens and stamp,
   as every pass does.
#. A head failure is a failing stream replay that was not already failed,
   a failing new request of a function with an empty list, or a
   speculative replay that fails on its own credits or tokens. It records
   the first check that failed (own credits, tag bank, tokens, shared
   credits, shared tag), sets the list waiting, ends any hold of the head,
   and fails every entry of its function in A0, A1 and the refill stage,
   including the entry loaded into A0 at the same edge. Failed replays keep
   their place, and failed new requests join the tail in pipeline order.
#. A speculative replay that fails on the order, its tag bank, shared
   credits or a shared tag is a miss. The head keeps its record, place and
   any hold, and its miss count rises. After a speculative grant the next
   entry becomes the head with a wake at once.
#. A head has at most one replay in flight. The streamer never issues an
   entry whose previous replay is still in the pipeline, and no speculative
   replay takes a head with one in flight. After a wake the streamer
   restarts at the head and waits on such an entry.
#. An own-credit or token wake is evaluated on the tables after each edge
   and never reaches the streamer before the deferral that it answers. The
   first replay after a wake is marked as a restart, and admission fails
   every replay of the function from a head failure until that marked
   replay arrives. A speculative replay reopens admission for its function,
   because every older replay of the function was decided before it.
#. One head at a time holds both shared pools, and only a starved head
   takes the hold (see `Holds`_). While the held head's replay is in
   flight, and at all times once it has missed twice while holding, a
   shared draw of another function passes only when it leaves the held
   part free, and a shared tag of another function only when it leaves one
   shared tag free, both counted with the releases of its edge. The hold
   ends at the head's grant or head failure.
#. The allocation writes the tag context at the edge after the decision.
   The decision therefore excludes the bank that the completion pipeline
   writes back at that next edge, and the completion pipeline must give
   that bank, and whether it writes back at all, in the cycle that ends at
   its own C2 edge. A last completion frees its tag without a write-back
   and blocks no bank. The RTL moves the allocation's write to the
   decision edge itself and excludes the bank written back at that edge
   instead. The model checks the rule in its first form, that the excluded
   bank is the one written back at the allocation's edge, and was not run
   on the RTL's timing.
#. The per-bank search reads the free map of the current cycle and
   registers one candidate per bank. A bank whose candidate was taken by
   the decision at the previous edge is excluded, and a tag freed at C3 can
   be granted by the decision two edges later.
#. A1 registers every table value after the writes of its own edge. The
   refill stage applies the relcopy write of its own entry edge. When the
   refill stage holds an older entry of the same function, the refill is
   counted from that entry's sampled tick (0 or 1 tick), otherwise from the
   table stamp.
#. The decision takes in-use and tokens from A2 when A2 holds the same
   function and otherwise from its own registers, then applies the release
   bus of its own cycle. The values from A2 replace the entry's own,
   including the relcopy write that it applied, so a release is counted
   once.
#. The new stamp is the tick sampled at A1, written back on every pass,
   granted, failed or killed.
#. A grant draws ``min(len, reserved - in-use)`` credits (at least 0) from
   the reservation and the rest from the shared pool. It passes when in-use
   plus len is at most reservation plus cap and the shared part is at most
   the shared free count, including the release bus of the same cycle.
   Completions return shared credits first. A tag is shared once the
   function's reserved tags are out, and a tag freed at C3 counts in the
   shared tags at C3.

Seeded faults
-------------

Each seeded fault below gives a counterexample from the check that it
names, which ``make -C model faults`` reproduces. Each is written as a
directed test for the testbench. Credits and lengths are given at full
scale, one model unit being 2 KB. Where a test needs the shared pools to
run short, first reserve 1,727 credits for an idle function (2 here),
which leaves the smallest shared capacity of 321 credits, and 255 tags
each for two idle functions (2 and 3), which leaves two shared tags.

A hold that ends at the held head's miss was tried as a fault and gives no
counterexample in either model. It only leaves the two hold covers unhit,
because the checks are of safety and of a reachable drained state, not of
a bound on a head's wait, so it is not among the faults. The slow-host run
of the testbench measures that bound.

Out-of-order grant past a deferred head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``tail_join``: a new request is decided even though its
function's list is not empty (message model). The model reported ``grant
out of order within a function``.

#. Configure function 0 with 32 reserved credits and a shared cap of 32
   credits. Leave its bucket at the reset value.
#. Send a 2 KB read of function 0 on port 0. It is granted from the
   reservation.
#. Send a 4 KB read of function 0 on port 0. It needs 64 credits on top of
   the 32 in use and is deferred.
#. Send a 2 KB read of function 0 on port 1 before the first read
   completes. It would fit (64 credits in use) but must join the list.
#. Complete the first read with one successful completion.

Expected: function 0 is granted 2 KB, 4 KB, 2 KB in that order. The 4 KB
read is granted only after the completion, and the second 2 KB read only
after it.

Lost wake of the next head
~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``next_wake``: after a speculative grant the next entry does
not become the head with a wake at once (message model). The model
reported ``tail deferral on an idle list`` when a later request of the
function joined a list that was left without a wake.

#. Hold all but 32 shared credits with reads of function 0, so that a
   4 KB read A of function 1 fails on shared credits.
#. Send a 2 KB read B of function 1. It joins the tail behind A.
#. Complete function 0's read, so that A's speculative replay is granted.
#. Send a 2 KB read C of function 1.

Expected: B is granted after A without any further traffic, and C after
B.

Tag candidate taken in the cycle before
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``bank_taken``: the decision no longer excludes the bank whose
candidate the previous decision took (pipeline model). The model reported
``tag granted twice while outstanding``.

#. Leave at least two tags of bank 0 free and hold every tag of banks 1 to
   3 outstanding with reads that do not complete during the test.
#. Send a 2 KB read of function 0 on port 0 and another on port 1, so that
   they enter A0 at consecutive edges. Send no completion.

Expected: both reads are granted with different tags of bank 0. The second
grant comes at least one cycle after the earliest possible, because its
first pass finds no candidate and is retried. The scoreboard must see no
tag issued twice while outstanding.

Count forwarding from the older decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``forward``: the decision uses its own A1 values even when A2
holds a decision of the same function (pipeline model). The model reported
``in-use count differs from the credits held``.

#. Configure function 0 with no reservation and a shared cap of 64
   credits.
#. Send a 2 KB read of function 0 on port 0 and a 4 KB read of function 0
   on port 1, so that they enter A0 at consecutive edges.

Expected: the 2 KB read is granted. The 4 KB read is deferred, because 32
plus 64 credits exceed the cap, and is granted after the 2 KB read's last
completion. The reference model checks in-use every cycle.

Release landing as a request enters the refill stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``relcopy``: the refill stage no longer applies the relcopy
write that lands at its own entry edge (pipeline model). The model reported
``in-use count differs from the credits held``.

#. Configure function 0 with no reservation and a shared cap of 64
   credits.
#. Send a 2 KB read of function 0 and wait for its grant.
#. Send a 4 KB read of function 0. Accept the 2 KB read's single
   completion header at the edge at which the arbiter chooses the 4 KB
   read (its E1), so that the completion's C3 falls on the edge at which
   the 4 KB read enters the refill stage (its E5).
#. Repeat with the header moved from three cycles earlier to three cycles
   later, one cycle at a time.

Expected: while the completion's C3 falls at or before the 4 KB read's
decision edge (E6), that is up to one cycle later than the position above,
the 4 KB read is granted without deferral, seven cycles after it was
accepted. With the header two or three cycles later the release misses the
decision, so the read is deferred and granted on its replay. In every run
in-use returns to zero after the last completion. The model merges the
SRAM stage E3 into A1, so it places the last offset that passes one cycle
later than the RTL and the interface do.

Second replay of a held head in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``spec_twice``: the held head is replayed again while its
previous replay is still in flight (pipeline model). The model reported
``one replay in flight a head`` when a head that took the hold while its
replay was in flight was launched again in the next cycle.

#. Hold all but 32 shared credits with reads of function 1, so that a
   4 KB read A of function 0 fails on shared credits and waits.
#. Keep the shared credits short for at least 1,000 cycles, so that A
   misses three times, takes the hold and is replayed again after each
   outcome, and keep new requests of other functions arriving so that
   the replay share alternates with them.
#. Complete function 1's reads.

Expected: A is granted once, with one tag. The scoreboard must see no read
granted twice.

Hold that keeps the shared credits only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded fault ``hold_credits``: the hold keeps its credit part but no
shared tag (pipeline model). The model reported ``held head misses on a
pool that its hold does not keep``. In its trace (16 cycles) a head of
function 1 waits under a shared-credit record, misses once, and takes the
hold while its second replay is in flight. By then a read of function 0
has taken the second shared tag with a credit that a partial completion
returned, and function 0's reserved tag has been freed, so the replay has
its credit and an open bank but no shared tag. This is the counterexample
of the draft rules.

#. Configure function 0 with 255 reserved tags and no reserved credits,
   and function 2 with 255 reserved tags and 1,727 reserved credits, which
   leaves 2 shared tags and 321 shared credits. Function 2 sends nothing.
#. Send two 64-byte reads of function 4 (C1 and C2). They take both shared
   tags.
#. Send reads of function 0 that take the other 319 shared credits on its
   reserved tags (four 4 KB reads and one 4,032-byte read).
#. Send a 64-byte read B of function 1. It fails on shared credits first
   and waits under a shared-credit record.
#. Complete function 0's reads. The shared credits come back, but the
   shared tags stay out, so B's replays miss on the shared tags.
#. Keep function 4 busy: complete C1 and C2 after about 100 cycles each
   and keep four 64-byte reads of function 4 queued on its port for 5,000
   cycles.

Expected: B misses three times and takes the hold of both pools, after at
most one hold of function 4's head if the pointer reaches that head first.
Once B has missed twice while holding, no other function is granted a
shared tag that leaves none free, so B is granted by its first replay after
the next shared tag is freed. B must be granted within the starvation bound
of the specification (*Shared-pool holds*) for the host latency of the
test.
