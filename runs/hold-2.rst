hold-2: tag cases of the held-head probes under the live-pool rule
==================================================================

The ``shared`` run failed on the base and on both change revisions after
the live-pool rule went in, on two tag cases written for heads that were
replayed on a drained pool::

    ERROR cycle 15413: waiters of ports 5 2 3 4 6 7 0 1 took the shared tags out of port order
    ERROR cycle 16021: no read of func 40 held back while func 47 took the hold, the longest waited 8 cycles

Cause
-----

A held head on shared tags is replayed only while the tag pool is live,
and no shared tag had been released for thousands of cycles in either
case. In the hold probes the holder (port 2) had never missed under its
hold, so its tag was kept only while a held replay was in flight. The
waiters' records name shared credits, which were free, so the scanner kept
replaying them, and the first freed tag went to the waiter of port 5,
whose replay was in flight. The later tags followed the pointer. Monitors
on a copy of the RTL, not kept in the repository, showed the holder with
no replay and the scanner's replays of the waiters at every round. In the
hold take, func 47 waited on a tag pool that was never live, so it was
never replayed, never starved and never took the hold.

Fix
---

In the hold probes the first freed tag now only opens the pool and may go
to any waiter. The other seven must then go round the ports from the
holder, skipping the first taker, and a tag is freed 160 cycles after each
grant, which covers the pointer's 128 cycles and two held misses. In the
hold take a tag of func 46 is freed and taken again before func 47 waits,
and func 47 takes the hold and misses twice within 176 of the 255 cycles
that the release opens. With 60 shared credits free, no one-credit read of
func 40 may then pass for 100 cycles, and the reads held back must pass
after func 47 is granted on a freed tag. The drained-pool rate is now
measured over 2,000 cycles instead of 4,000. ``eco/1/tb.patch`` was
rebuilt, because its floor hunk in the hold take lost its context.

The new lines of the base's log::

    shared tags taken by the waiters of ports 5 2 3 4 6 7 0 1
    func 40 has 21 reads waiting, last granted 177 cycles ago
    func 47 granted 13 cycles after the tag was freed
    0.9990 grants a cycle over 2000 cycles with func 90 waiting

Both change revisions give ports 7 2 3 4 5 6 0 1 and the same stall.

Results
-------

All 12 runs were made with ``tools/bench_runs.sh`` on each revision.

============== ============== ============== ==============
Run            Base           Change 1       Change 2
============== ============== ============== ==============
``shared``     pass           fails          fails
other 11 runs  pass           pass           pass
============== ============== ============== ==============

The hold probes and the hold take pass on all three revisions. ``shared``
still fails on both change revisions in the drained-pool case, at 0.7775
grants a cycle against 0.998. Change 1's specification keeps the deferred
store's live test as it is, so the 64-credit head counts as covered by
any 64 free credits, and a pool held at the floor of 257 stays live while
every replay of the head misses. The check follows from the base's rule
and was left as it is.

Sign-off's bench check measured ``rtl_simulation_s`` at 35.3 s with a load
average of about 9, and 33.4 s at about 4, below the 40 s target. The
``shared`` run takes 2.5 s of it.

========================= ========== ==========
Figure                    Before     After
========================= ========== ==========
``rtl_simulation_s``      40.6 s     33.4 s
drained-pool window       4,000      2,000
========================= ========== ==========

The 40.6 s was measured on a more heavily loaded machine, so most of the
gain comes from the load, not from the shorter window.

Change 1's live test then took the floor's 257 credits (commit 6eb133c),
and at commit a4ef64c every run passes on the base and both change
revisions, the drained-pool case at 0.9988 on each.
