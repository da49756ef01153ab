own-release-1: waiting heads left behind a wake and an own release
===================================================================

Two paths in ``rtp_defer`` left a read that could be granted waiting until
another function released shared credits or a shared tag. No data was lost,
and each wait ended at the next shared release, but each broke a rule of
the specification.

#. A held head was replayed only while ``token_covered`` held, that is
   while a shared release came within 255 cycles or the free counts covered
   the held part and a shared tag was free. A configuration write turns the
   record of a waiting head into a wake at once, but the held head was not
   replayed on its record, so that wake was lost. A held head whose record
   was at once from a tag-bank miss waited the same way.
#. A head recorded on shared credits or a shared tag was live only through
   the pool's free counts and the 255-cycle windows of shared releases. A
   release of its own function, which can raise its reserved part or free a
   reserved tag, did not offer it again.

Tests
-----

Three cases at the end of the ``shared`` run (cb999c6) give each path
with no shared credit or tag coming back during the window, and each must
be granted within 100 cycles. On the RTL of 2cfcc87, in the base and in
change 2's patched copy, all three fail::

    ERROR cycle 28326: held func 238 not granted within 100 cycles of a quota write that reserved its whole read
    ERROR cycle 29387: held func 240 not granted within 100 cycles of a completion that freed its reserved tag
    ERROR cycle 30476: func 250 waiting not granted within 100 cycles of its own release of 64 reserved credits

Each case fails only once the head holds, which the ports do not show.
The bench reaches the hold at cycle 28,010 against the write at about
28,212, and at 29,092 against the completion at 29,290.

Fix
---

The held head is now replayed whenever its record is a wake at once. Each
slot keeps a released bit, set by any release of the slot's function and
cleared when the head's next speculative replay is loaded, and a head on a
shared pool is replayed while the bit is set. A release that meets the
head's record in the wake-tick divider or the record register travels in
the record. A form that set the bit only for a release of credits to a
head on shared credits, or of a tag to a head on a shared tag, took 1,526
more cells in the trial synthesis and was dropped.

================================ ================ ================
Figure                           RTL of 2cfcc87   fixed RTL
================================ ================ ================
three new cases, base            fail             pass
three new cases, change 2 copy   fail             pass
bench, 12 runs, base, change 2   11 pass          12 pass
bench, 12 runs, change 1         \-               12 pass
flow synthesis, base             63,318 cells     62,999 cells
registers                        18,172           18,313
routed setup, SS (flow)          +16.7 ps         +25.6 ps
routed hold, FF (flow)           +11.9 ps         +11.6 ps
================================ ================ ================

The throughput, slow-host and latency figures of the bench are the same as
before to the last digit, and so is the worst 4 KB wait of the mixed
slow-host phase (142 cycles).

Random probe
------------

A scratch copy of the testbench, outside the repository, drove random
traffic aimed at shared-pool waits (random quotas and buckets, hosts that
hold some functions' completions for up to 20,000 cycles, configuration
writes during waits) and counted how long each function's oldest request
could have passed by the model's counts. It ran 981 seeds on the fixed RTL
and 172 on the RTL of cac57bc.

- No run failed on the RTL. One failure on the fixed RTL came from the
  copy's reference model, which kept the slack of the old rate after a
  write lowered a streaming function's rate. A second model fault let
  draws take tokens above a lowered burst before cutting it. Both were
  mended in the copy only; the project's model has the same two faults.
- On the RTL of cac57bc the probe met the own-release wait, up to 2,221
  cycles, each ended within 40 cycles of another function's shared
  release. On the fixed RTL the longest such wait was 203 cycles.
- On both RTLs it met a third path, not mended here. A held head whose
  record names one pool is replayed only while both pools are covered, so
  a held head on a shared tag that has all its credits reserved waits for
  a shared credit release while tags are free, and a held head on shared
  credits that draws a reserved tag waits for a shared tag release. It
  gave 35 waits above 300 cycles in 29 of 300 seeds of the fixed RTL (636
  cycles at most, 635 of them passable), each ended by another function's
  shared release.

Not done
--------

The third path stays open. The protocol models do not hold the live-pool
rule and were not changed. The starvation bound of the specification was
not derived again for the new replays; the mixed slow-host phase still
checks every 4 KB read against it.
