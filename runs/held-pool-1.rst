held-pool-1: a held head gated on both shared pools
===================================================

A head that held the shared pools was replayed only while both pools were
live, whichever pool it waited on. A held head on shared credits whose tag
is one of its function's reserved tags therefore waited for a shared tag to
come back, and a held head on a shared tag whose credits are all reserved
waited for a release of shared credits. No data was lost, and each wait
ended at the other pool's next release, but the specification replays a
held head while its own pool is live. The random probe of
``own-release-1`` had met this wait (636 cycles at most).

Tests
-----

Two cases at the end of the ``shared`` run (b2b2407) build each wait with
the other pool left empty, and each held head must be granted within 100
cycles of the release that covers it. The base leaves 62 and 63 shared
credits free, below the 64 that a hold keeps, and change 1's testbench
patch sets both levels 257 higher. On the RTL of cd70d00 both fail in every
revision and nothing else in the run fails::

    ERROR cycle 32935: held func 238 not granted within 100 cycles of a release of 64 shared credits, with no shared tag free
    ERROR cycle 35412: held func 239 not granted within 100 cycles of a completion that freed a shared tag, with its credits reserved

Change 1 and change 2 fail at cycles 32,883 and 35,155. In a scratch copy
with the bound raised to 3,000 cycles neither head was granted.

Fix
---

A first form replayed the held head while the pool that its record names
was live. In a scratch copy it passed both cases and failed the shared
run's split draw beside a head held on tags ("func 50 not granted 32
shared credits with 32 free beside a head held on tags"). A speculative
miss keeps the record, so a head recorded on credits that misses on tags
was replayed again and again while credits were free, and each replay in
flight kept the held part from the other functions.

The hold now keeps the pools that its head waits on (406c534): the pool
that the head's record names when the hold is taken, then the pool of each
miss under the hold, and both after a miss on its tag bank or its order.
The held head is replayed while those pools are live, or its record is a
wake at once, or its function has released since its last replay. Change
1's patch puts its floor of 257 into the held head's credit compare.

================================ ================ ================
Figure                           RTL of cd70d00   fixed RTL
================================ ================ ================
two new cases, base              fail             pass
two new cases, change 1 and 2    fail             pass
bench, 12 runs, each revision    \-               12 pass
flow synthesis, base             62,987 cells     63,872 cells
registers                        18,313           18,315
routed setup, SS (flow)          +25.6 ps         +19.3 ps
routed hold, FF (flow)           +11.6 ps         +10.6 ps
================================ ================ ================

The first form synthesized to 63,156 cells, so the hold's own pool
register and the read of the record at the hold pointer take about 700
cells. The rates, latency and slow-host figures of the bench are the same
as before to the last digit, and so is the worst 4 KB wait of the mixed
slow-host phase (142 cycles). The held heads of the two cases are granted
13 cycles after their release.

Layout
------

The base was laid out again from the fixed RTL (``make revision-base
THREADS=4``, 2.5 minutes): 0 routing violations and 0 antenna violations,
setup +41.1 ps after detailed placement, -3.7 ps at global route and
+19.3 ps routed. The change orders were laid on it by script (``eco-8``).

Not done
--------

The random probe of ``own-release-1`` was not run again. The protocol
models abstract the live-pool rule away, replaying a held head at any time
after its last replay is decided, so they needed no change.
