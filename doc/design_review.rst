Design review
=============

Before design work the plan of wurren-rtp was reviewed against the
statement of work alone, by working concrete cases through it step by step
and recomputing its budgets. Each finding below was shown with a failing
case, and the plan and the specification were changed to the fix given,
except where a reason is given instead. Findings R1 to R19 come from that
review of the plan. C1 to C6 come from a review of the changed plan, and
their fixes are rules that the specification keeps. C7 and C8 come from a
later review of the plan and the RTL. E1 to E13 come from a review of the
plan for the two change orders, E14 was found by reading the RTL, and E15
by the change orders' testbench. The RTL was frozen when E1 to E14 were
found, so where the plan and the RTL disagreed, the plan was brought to the
RTL. The freeze was lifted for E15, whose fix changed the deferred store's
replay and hold rules. E16 to E24 were found while that fix was made: by
the testbench and the protocol models on the new rules, by reasoning, and
by a fresh review of the rules and the RTL.

A test named ``test=NAME`` is a run of the top-level testbench. Severity
is High where the block deadlocks, over-commits the buffer, misroutes data
or misses a stated target, Medium where a rate or fairness goal is missed
in some traffic, and Low where only a limit or a record is affected.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Eight ports stream 4,096-byte reads at weight 4,096. After eight
       grants every deficit is -4,096, and the refill cycle grants nothing,
       so the rate is 8 grants in 9 cycles (0.5 for one port alone).
     - High
     - The choice in a refill cycle is made on deficit plus weight, and
       weights are at least 4,096 bytes.
     - ``test=workload`` with eight ports and with one port alone
   * - R2
     - One virtual function over its rate on one port defers every request.
       After about 1,000 cycles the shared deferred store is full and the
       arbiter stops for every port.
     - High
     - Each port owns 16 of the 128 slots, and only a port whose slots are
       taken is held.
     - ``test=defer``, one over-rate function while seven ports stream
   * - R3
     - A function with 32 reserved credits and a cap of 48 sends a 4,096-byte
       read. Drawn wholly from either source it never passes, and its list
       grows until the store blocks.
     - High
     - A grant takes the rest of the reservation first and the remainder from
       the shared pool up to the cap. Quotas below 64 credits in total,
       bursts below 4,096 bytes and weights below 4,096 bytes are refused.
     - ``test=shared`` (split draw), ``test=config`` (refusals)
   * - R4
     - Lists short of tokens are woken on every tick and fail 63 times in 64.
       With 52 such functions the replays need more slots than exist, and
       each shared release wakes every list short of shared credits.
     - High
     - Each list head records what would pass it and is woken only then.
       Replays take at most half of the admission slots.
     - ``test=defer``, with a check that no replay fails on the condition
       that woke it
   * - R5
     - After an idle period, four back-to-back requests of one function each
       add the same elapsed refill, and 14 KB is granted against an 8 KB
       burst.
     - High
     - A request takes tokens, stamp and counts from older in-flight requests
       of its function, and its new stamp is the tick it sampled, granted or
       not.
     - ``test=order``, and the admission pipeline model
   * - R6
     - With every tag in flight, tag 17 is freed and a completion writes bank
       1 in the next cycle. The count shows one free tag, but bank 1 cannot
       be allocated, and grants have no backpressure.
     - High
     - The tag term of the decision is counted per bank, over banks that the
       completion pipeline does not write at the grant edge.
     - ``test=tags``, with an assertion that no tag is granted twice while
       outstanding
   * - R7
     - After a core reset in mid-traffic, tag 0 is granted to function B and
       then a pre-reset completion for tag 0 arrives and is routed to B.
     - High
     - No tag is granted until the completion port has been quiet for
       ``DRAIN_CYCLES``. Completions before the first new grant are dropped
       and counted, and the interface states the limit.
     - ``test=reset_core``, with late completions
   * - R8
     - A time-reference reset clears count and running flag together. The
       count bits resolve before the flag and the core adds about 64,500
       ticks, filling every bucket.
     - Medium
     - The time-reference reset clears only the running flag, and the core
       advances only on a difference of one.
     - ``test=reset_ref``, checking that no bucket gains more than its rate
       allows
   * - R9
     - A scrubber paced in core cycles outlasts the stamp wrap below 78 MHz,
       so an idle bucket reads 4 elapsed ticks instead of 65,540.
     - Medium
     - The scrubber refreshes one bucket every 16 ticks, a round of 210 us at
       any core clock.
     - ``test=slowclk``, at 62.5 MHz with an idle gap longer than one wrap
   * - R10
     - The locked cell count reads as twice the estimate, but sign-off lets
       1.5 times that pass, so 150,000 synthesized cells would be accepted.
     - Low
     - Not changed. Synthesis settings alone move the count by half, so the
       lock holds a ceiling. The planned size of about 50,000 is held by the
       cell count of the first synthesis, the setting of ``TAGS`` and the
       figure in the README.
     - first-synthesis cell count by unit, recorded in the run table
   * - R11
     - The throughput goals allowed a loss of 1%, while the only loss the
       plan states is the scrubber's slot in 819 cycles.
     - Low
     - Both locked rate goals are 0.998.
     - ``test=workload`` figures
   * - R12
     - A function reading at line rate meets one tag shortage, and every
       later request joins its list. Head-only replay drains one entry per
       round trip of about 7 cycles, and the list never shrinks.
     - Medium
     - A woken list is replayed as a stream along its next pointers and stays
       woken after a grant. A failing entry fails every younger entry of its
       function, and the stream restarts from the head.
     - ``test=defer`` (one forced tag shortage, grant rate recovers), and the
       admission pipeline model
   * - R13
     - A release at cycle k is counted by the decision at k and counted again
       by the next decision through its own forwarding of the released
       counts, over-admitting by 4 credits.
     - High
     - A value taken from an older decision already includes every release up
       to that decision, and the edge of the released-count write is
       specified.
     - ``test=order``, one function issuing every cycle while its own read
       returns, with in-use checked every cycle
   * - R14
     - A grant takes tag 40, bank 0's registered candidate. In the next cycle
       the completion writes bank 2, banks 1 and 3 are empty, and tag 40 is
       granted again.
     - High
     - Only registered candidates count, in banks neither written by the
       completion pipeline at the grant edge nor taken in the cycle before. A
       request that passes on counts without a candidate is retried at once.
     - ``test=tags``, multi-completion reads in one bank, duplicate-tag check
   * - R15
     - A 4,096-byte read gets one completion with an unsuccessful status and
       no payload. Bytes outstanding stay at 4,096 and the tag and its 64
       credits are held forever.
     - High
     - A completion with an unsuccessful status is the last one. It frees the
       tag, releases everything the tag holds, and sets last and error.
     - ``test=errors``, on the first and on a middle completion
   * - R16
     - A function with 128 reserved credits holds a 64-credit shared read
       after its two reserved reads complete. Counting the reservation
       against total in-use and against in-use above the reservation give
       different outcomes.
     - Medium
     - Reservation and cap both apply to the total in-use count. Part of a
       reservation can stay unused for one round trip, and the buffer is
       never over-committed.
     - ``test=shared``, this case with its specified outcome
   * - R17
     - Raising a reservation from 0 to 64 with the shared free count
       unchanged commits 64 credits beyond the buffer. Lowering it while
       credits are held loses them from the shared pool.
     - High
     - A reservation change is a signed change of the shared free count in
       the configuration's admission slot, and is refused while the function
       has credits or tags outstanding.
     - ``test=config``, raise and lower during traffic, reservations plus
       shared use checked against the buffer
   * - R18
     - With 1 byte per tick a 1 Gb/s limit becomes 6 or 7 bytes per tick, 6%
       low or 9% high.
     - Medium
     - Rates and tokens carry four fraction bits. Tokens are 19 bits with
       bursts up to 32 KB, and the 13-bit stamp wraps after 419 us, inside
       which the 210 us scrubber round stays.
     - ``test=borrow``, a stream limited to 1 Gb/s matching its rate within
       one request over 1,000 ticks
   * - R19
     - An idle function's unused tokens reach the borrow pool only when its
       bucket is refilled, at worst once a scrubber round, in one lump.
     - Low
     - Not changed. The pool cap bounds each lump, and the specification
       states that overflow is credited at a refill, at most one scrubber
       round late.
     - ``test=borrow``, against the reference model
   * - C1
     - A reservation is raised by more than the shared credits or tags free
       at that moment, and the buffer is over-committed.
     - High
     - A reservation increase beyond the shared credits or tags free at that
       moment, after that cycle's releases, is refused.
     - ``test=config``
   * - C2
     - A port whose deferred share is full still counts as waiting with a
       deficit that is not negative. No other port refills, and the arbiter
       stops.
     - High
     - A waiting port, for the deficit refill and for gaining weight, has a
       valid head and a free deferred slot.
     - ``test=defer``
   * - C3
     - A 64-credit read waits on the shared pool while small reads of other
       functions take every credit as it is released, and it never passes.
     - Medium
     - When the shared-pool round robin reaches a list whose other checks
       pass, all other shared draws are blocked until its head is granted,
       while reserved draws continue. The same holds for shared tags.
     - ``test=shared``
   * - C4
     - An accepted configuration leaves a request that can never be granted:
       a rate of zero, or reservations that leave a shared pool too small for
       a 64-credit draw under the first change order.
     - High
     - A zero rate is refused, and so is any reservation that leaves the
       shared pools with a capacity below one tag or 321 credits (64 above
       the first change order's threshold of 256).
     - ``test=config``
   * - C5
     - A completion arrives on a tag that is free or whose free is still in
       flight, and its credits are released a second time.
     - High
     - A completion for a tag that is not outstanding, including frees in
       flight, changes no state and gives one return with last and error set.
     - ``test=errors``
   * - C6
     - A function with borrowing enabled waits for its own refill tick
       although the borrow pool already covers its shortfall, so the pool
       goes unused.
     - Medium
     - A function with borrowing enabled is also woken when the borrow pool
       covers its head's token shortfall, such lists one at a time in round
       robin.
     - ``test=borrow``
   * - C7
     - The decision excludes the bank that the completion pipeline writes at
       C3, known at C2, while the allocation was planned to write the tag
       context one edge after the decision. The completion that writes
       back at that later edge is then not the one excluded, and a grant
       and a partial completion in one bank drive the single write port of
       one tag-context SRAM at the same edge.
     - High
     - The allocation writes the context at the decision edge, granted or
       not, since a free tag's context is never read. The decision excludes
       the bank that the completion pipeline writes back at that same edge,
       which the pipeline names in the cycle ending at C2. A last
       completion writes nothing back and blocks no bank.
     - ``test=tags``, and the admission pipeline model
   * - C8
     - A configuration write takes one admission slot, but requests already
       in A0 to A2 read the quota or bucket row before the write lands at
       the decision edge. Forwarding the written row to them needs a
       comparator and a mux on every table path of the one-cycle loops.
     - Medium
     - The four slots behind each configuration operation on tables 0, 1
       and 3 are left empty, so no request is within four cycles of it.
       Each operation costs five slots. Configuration traffic is rare, and
       the rate goals hold between operations.
     - ``test=config`` (writes among traffic), ``test=workload``
   * - E1
     - A head with ``s`` = 64 waits at ``SC`` = 320 under change 1. A wake
       at ``SC = s + 256`` replays it, and admission refuses it, because the
       draw would leave only 256 credits free.
     - Low
     - The wake is stated as ``s + 257 <= SC``, so no head is woken at
       ``SC = s + 256``. Change 1's RTL compares ``SC > 256`` and
       ``SC - 257 >= s``, with ``SC - 257`` taken off the pool's register,
       for the scanner and for the held token alike.
     - ``test=shared`` with change 1 (floor at 256 and 255 left, the read
       waits one credit short and passes at the release). It checks the
       grant, not the wake itself.
   * - E2
     - Head A holds the shared credits and, once woken, fails on a shared
       tag held for head C. C, once woken, fails on the shared credit held
       for A. If a hold ended only at a grant, neither would ever pass.
     - High
     - A hold ends when the held slot's replay is decided, granted or
       failed, and a failed head waits again under its new record. The RTL
       already ends a hold on either outcome.
     - ``test=shared``, a head woken by shared credits that fails on the
       shared tag held for a second head, which waits on that tag. Each
       is granted within 100 cycles of the shared tag freed for it.
   * - E3
     - Under change 1 a 64-credit draw must leave 257 credits free, so a
       shared capacity below 321 credits could leave such a head waiting
       forever.
     - Low
     - No fault. The base revision already refuses such a reservation (rule
       4), and change 1 leaves the rule as it is. The change-order plan now
       says so.
     - ``test=config``
   * - E4
     - The gate-level edit pairs the nets of the start and new netlists.
       Every net downstream of the change computes a new function and has
       no partner, so the edit would replace every cell up to the
       endpoints, over 700 cells for change 1 and about 400 for change 2,
       against the limit of 300.
     - High
     - The edit is made at the point of change instead, and the cells
       downstream are kept.
     - ``eco-2``: 154 cells added for change 1 and 143 for change 2, each
       edit proved at every sink behind it
   * - E5
     - The start's scan chains are stitched by location after placement,
       and a gated clock cannot be paired by simulation. Compared as logic,
       scan connections and clock gates would be replaced, breaking the
       chains and the clock tree.
     - High
     - The comparison runs in functional mode. The start's SI, SE and
       ``scan_out`` connections are kept, clock-gate enables are compared,
       and gated clocks are frozen.
     - ``eco-2``: the scan shift check passes on both revisions (16
       chains, 17,719 flops), and sign-off's ``frozen`` keeps the clock
       tree
   * - E6
     - Random values rarely reach a rare decode, such as an equality
       compare on a wide count, so two different nets can be paired. A net
       can also match several partners, and the start's hold buffers have
       none in the new netlist.
     - High
     - Every net that the edit reads is found by a probe register and
       proved equal to it, and the final netlists are proved equal to the
       patched RTL. Hold is judged at FF after the edit.
     - ``eco-2``: probes proved, both final netlists equal to their RTL,
       hold +6.6 ps at FF
   * - E7
     - The round-up of change 2 adds an increment on the path from each
       port's head length bits through the subtraction into
       ``u_arbiter.deficit``. The 60 ps reserve was kept on the deficit
       loop, and this path may have less.
     - High
     - Measured on the routed base with sign-off's parasitics at SS: the
       worst path from a head length bit into ``u_arbiter.deficit`` has
       +282.8 ps, against 100 to 126 ps for the increment, so the round-up
       fits without the reserve.
     - ``closure-1`` (base); ``eco-2``: the arbiter's loop keeps +111.6 ps
       after change 2
   * - E8
     - Change 1 lengthens the paths through the grant decision to endpoints
       that hold no reserve (``grant4``, ``count4``, the wake registers and
       the bucket pool). Outside the two loops the worst setup slack of the
       base is +24.6 ps.
     - High
     - On the routed base the worst path from the loop's registers
       (``sc_free``, ``excess_a3``, ``excess_b3``) into any other endpoint
       has +102.7 ps (into ``count4``). The +24.6 ps path starts in the
       bucket stage and does not pass the decision. The change run times
       and repairs the touched paths.
     - ``closure-1`` (base); ``eco-2``: the shared-credit loop has +41.0 ps
       after change 1 (70.3 ps taken, 10.3 ps past the reserve), and setup
       at SS is +23.5 ps
   * - E9
     - A head with ``s`` = 64 is woken at ``SC`` = 64. A reservation increase
       of 8 credits accepted before its replay leaves 56, and the replay
       fails on the condition that woke it.
     - Low
     - Stated as an exception to the wake rule. The replay fails as a head
       and waits again under its new record.
     - ``test=shared``, a reservation raised by 8 credits from 4 cycles
       before to 7 after the release that wakes a 64-credit head. The head
       never passes short and is granted once 8 more credits are back. The
       ports do not show which writes land between wake and replay.
   * - E10
     - Functions A and B borrow from a pool of 1,000 bytes. The pool wakes
       A's head, 800 bytes short, and a new read of B, 600 bytes short,
       draws the pool before A's replay, which then fails.
     - Medium
     - No fault in the RTL, which holds the pool for A, so the borrow draws
       of other functions fail until A's replay is decided. The plan now
       states the hold. A draw decided in the cycle of the wake itself is
       not held, and is listed with the exceptions of the wake rule.
     - ``test=borrow``, a second borrower decided 1 to 4 cycles ahead of
       the woken head's replay, as timed without it. The head is granted
       on time and the second borrower only at the next fill. A draw in
       the cycle of the wake is not placed.
   * - E11
     - The statement of work limits a function past its reserved credits.
       A function with one reserved credit left that reads two credits is
       not yet past its reservation, and the rule can be read either way
       for it.
     - High
     - The change-order plan states the reading chosen: every grant with
       ``s >= 1``, against the free count after the draw, so a draw partly
       within the reservation is limited for its shared part. The reading
       awaits the customer's approval.
     - the customer's approval, open
   * - E12
     - With every function past its reservation, change 1 keeps at least
       257 credits free, so at most 1,791 are in use. 447 reads of 256 bytes (114,432
       bytes) cover 1.79 us of host latency at 64 GB/s, not the 2 us of the
       sizing.
     - High
     - Stated in the change-order plan with the reading of E11: the block
       uses 89% of the link when the host takes 2 us.
     - ``test=workload`` with change 1 (slow host, reads in flight bounded
       by the floor)
   * - E13
     - A head that passed on counts finds no bank, because the completion
       whose C3 is the decision edge writes back the only bank with a
       candidate. It is woken at once, and its replay can meet another
       write-back of that bank.
     - Low
     - Stated as an exception to the wake rule. The replay fails and the
       head waits again, woken at once, as the interface allows.
     - ``test=tags``
   * - E14
     - The plan had a failing head record every check that it failed, 46
       bits with six flags, and woke it when all held. The RTL records one
       kind, the first failed check in the order own credits, tag bank,
       tokens, shared credits and shared tag, in 31 bits a slot. A replay
       that fails a later check records that one.
     - Low
     - The plan is brought to the RTL. Its wake of a shared-tag head by a
       tag release of its own function, which the RTL lacks, is removed,
       and the stream's limit of 16 entries a wake is stated.
     - ``test=defer`` and ``test=shared``, which pass on the RTL
   * - E15
     - Eight ports stream 4 KB reads while the host answers after 24
       cycles. Change 1's bench measured 0.124 grants a cycle with the
       pool mostly free, where the 27 reads in flight that the floor
       allows would carry 0.9. Once lists were deferred, new requests of
       their functions joined the lists, and the shared-pool hold woke one
       list at a time until its replay was decided, so the rate fell to
       about one grant in eight cycles and stayed there. The base fell the
       same way past 26 cycles of host latency: 0.110 to 0.127 grants a
       cycle at 32 to 200 cycles.
     - Medium
     - Fixed in the base. Heads that wait on a shared pool, and heads
       woken at once alone in their list, are replayed speculatively, one
       replay in flight a head, and a miss keeps the head's record. After
       3 misses a head may hold both shared pools, one head at a time, and
       other functions' shared draws then leave its part and one tag free
       (see the plan's Replay and Shared-pool holds). Three designs were
       measured on a scratch bench (run ``replay-1``): replays with a hold kept at all times (one read lost to
       the hold, 0.971 of the bound at 200 cycles), a hold kept only while
       the held replay is in flight (0.980), and the rules as built, with
       a join read of the list's head (dropped, under 0.3% for about 2,500
       cells). The slowhost run gives 0.997 to 1.000 of every bound on the
       base and both change revisions.
     - ``test=slowhost``, which fails on the frozen RTL
   * - E16
     - A configuration write to a function whose head has just failed
       finds no waiting record, because the head's new record is still on
       its way through the 13 stages of the wake-tick divider. The write's
       wake is lost, and the head waits for the tick of its old record, up
       to 4,096 ticks. The frozen RTL had the same gap, which its timing
       never met.
     - Medium
     - A configuration wake also turns a record of its function on its
       way to the slot into a wake at once.
     - ``test=config`` (bucket writes that wake one function at a time),
       which failed on the new rules before the fix
   * - E17
     - A head that was granted by a speculative replay takes the hold in
       the same cycle, because the hold pointer reads its record before
       the grant clears it. The hold then names a freed slot, and the next
       request in that slot is replayed under the held head's function.
     - High
     - No head takes the hold in the cycle in which its outcome arrives.
     - ``test=slowhost``, whose reference model reported grants with the
       wrong function before the fix
   * - E18
     - A head recorded on shared credits goes on to miss on shared tags
       while another function takes every shared tag that is freed. With a
       hold for each pool, chosen by the record, it never holds the tags
       and is never granted; so also a head woken at once that misses on a
       pool. The protocol models found it, and a review found three cases
       at the ports (not granted in 160,000 cycles).
     - High
     - One head at a time holds both shared pools, whatever its record
       names.
     - the models' record check; a directed test in ``test=shared``
   * - E19
     - With one hold for each pool, a tag holder that needs 64 credits and
       a credit holder whose 64 it must leave free wait on each other
       under change 1, where a shared capacity of 321 credits cannot give
       both parts above the floor of 257.
     - High
     - Found by reasoning. One head holds both pools, so no two holds
       meet.
     - the models' deadlock checks
   * - E20
     - Speculative replays with no condition, with the shared pool
       drained by reads that the host holds, take admission slots from
       reads within their reservations: 0.874 grants a cycle with one 4 KB
       read waiting and 0.617 with eight, against 0.9988 and 0.9970 on the
       frozen RTL.
     - High
     - A shared-pool wait is replayed only while its pool covers its part
       or for 255 cycles after a release of that pool, which keeps the
       replays going under overload. Under change 1 the part counts as
       covered only with the floor's 257 credits beside it: without them
       the testbench's case gave 0.7775 on change 1.
     - the drained-pool case of ``test=shared`` (0.9988 on the three
       revisions); ``test=slowhost``
   * - E21
     - A miss of the held head on a shared tag set its credit part to
       zero, so other functions could take the credits, and a hold could
       need a second round trip of the host. The bound on a head's wait
       also left out the scanner's wait on a streamed list.
     - Low
     - The part stays until a miss on credits gives the head's own, and
       the bound counts streamed lists in the scanner's round.
     - the mixed phase of ``test=slowhost`` against the restated bound
   * - E22
     - The testbench's reference model refilled the borrow pool at every
       tick and called it an upper bound of the block's lazy refill. A
       lazy refill after a draw can hand the pool overflow that the model
       had lost at the cap, so ``test=borrow`` reported a legal draw as an
       over-admission once the new rules moved the replay timing.
     - Medium
     - The model keeps each function's overflow until its next grant and
       lets a borrower draw against the pool plus the overflow that other
       functions still hold.
     - ``test=borrow``; a seeded over-admission is still reported
   * - E23
     - The new logic and the change orders' scripts were laid on a base
       that the flow sized from its cells. The larger RTL grew the die
       past the locked 29,920 um2, and ``flow/eco1.py`` edits compares in
       the deferred store that the new rules removed.
     - High
     - The floorplan keeps the locked outline, at 47.7% utilization
       (listed in ``signoff/pending``). The change-order scripts are to be
       laid again on the re-closed base.
     - the floorplan check; run ``eco-4`` laid and proved both change
       orders on the re-closed base, to be laid again for change 1's
       live-pool floor
   * - E24
     - A lone starved head that misses every 8 cycles is passed over by
       the hold pointer, which skips a head in the cycle of its outcome and
       comes round every 128 cycles, a multiple of 8: every visit met an
       outcome, and the hold was taken only after about 530 cycles.
     - Medium
     - The pointer waits a cycle on such a head instead of passing it.
     - the testbench's hold case beside a second starved head
       (``test=shared``), which needed a stream to space the replays
       before the fix
