eco-6: both change orders laid on the base of own-release-1
===========================================================

The base was laid again from the RTL of 2b5a6de (``own-release-1``), and
both change orders were laid on it with ``make revision-eco1 THREADS=4``
and ``make revision-eco2 THREADS=4``.

Change 1's proof
----------------

With the scripts of 2b5a6de the edit of change 1 passed the comparison on
random patterns and failed its proof::

    eco: 281 cells added, 41 removed, 61 pins moved
    eco: 411 sinks behind the edit; proving them against the new netlist
    eco: proof of the edit: differ
    eco: sinks that differ under a counterexample: ['u_admit.u_bucket.pool[14]$_DFFE_PP_', ...]

Two causes were found by minimizing the counterexamples.

#. Every unit registers the synchronized core reset in its own ``rst_q``,
   and the change's synthesis read another unit's sample for the bucket's
   borrow pool. The miter took each sample as a free input, so a state with
   one sample set and the others clear told the two netlists apart. The
   samples read one net, so the proof now gives them one input (49bc491).
#. The bucket's borrow-pool update reads a refactored copy of the start's
   credit compares (``_062980_``, an inverted OR4 over parts of the old
   decision's AND4), which the moved decision loads do not reach. In a
   legal state (``sc_free`` 255, 63 credits, a release in flight) the grant
   follows the new decision and the pool update the old one. The script
   now follows the counterexamples to such side loads, copies the nearest
   net behind them from the new netlist, moves its 19 loads and proves the
   whole edit again (dfdad5f).

================================== ================== ==================
Figure                             Change 1           Change 2
================================== ================== ==================
netlist edit                       288 added, 153     144 added, 186
                                   removed, 80 pins   pins moved
                                   moved
proof of the edit (sinks)          equal (411)        equal (144)
equivalence with the patched RTL   passes (121 s)     passes (152 s)
setup repair after the edit        86 buffers, 412    none
                                   cells resized
layout (added, moved)              374, 53            144, 0
disturbance limit (300)            missed             met
routed setup, SS (flow)            +23.4 ps           +23.4 ps
routed hold, FF (flow)             +11.6 ps           +11.6 ps
shared-credit loop (flow)          +40.4 ps           +40.4 ps
deficit loop (flow)                +85.5 ps           +117.6 ps
================================== ================== ==================

Change 1 misses the statement of work's limit of 300 cells added or moved.
Before repair, the worst path through the new cells runs from the copied
decision through the side path's AND4 into the bucket's pool registers at
-532.7 ps. The edit without the side path, which did not prove, was
already at -491 ps and 339 added plus 38 moved on this base, against 268
plus 6 on the base of ``hazard-1``. Why the copied logic has so much
longer a path on this base was not examined. The shared-credit loop also keeps only
40.4 ps of the 60 ps reserve with the flow's extraction.

Not done
--------

Neither change revision went through sign-off. A timing-aware form of the
edit (the copy placed beside its loads, or the floor moved onto the
compares' operands so that every copy of the compares takes it) is the
next work.
