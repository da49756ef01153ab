hazard-1: a deferred head replayed twice, and its fix
=====================================================

A mutant of the sign-off draw on the base RTL (97, ``spec_free`` taken as
``!spec_valid`` alone) failed the ``slowhost`` run with a grant that
matched no pending request. The trace showed a path that the mutant only
made likelier, and that the RTL of fd2648f also allows in
``rtp_defer``:

#. In cycle *t* the scanner finds a head that wakes the stream (a
   ``WAKE_NOW`` head with a second request behind it, or one turned
   ``WAKE_NOW`` by a configuration write), and raises ``wake_go``.
#. In the same cycle the hold pointer stands on that slot, the shared hold
   is free and the head has three speculative misses, so ``hold_take``
   takes the hold. A head keeps its miss count when its list grows or its
   kind is rewritten, so both conditions can hold at once.
#. In cycle *t*\ +1 the record is still valid (``wake_hit`` clears it at the
   end of that cycle), so ``token_ready`` loads the held head into the
   speculative register while ``wake_q`` starts the stream on it. Both
   replay the same request, and both copies are granted.

Reproduction
------------

A scratch copy of the testbench, outside the repository, bound an
assertion into ``rtp_defer`` (never ``wake_go`` and ``hold_take`` on one
slot, never ``token_spec`` on the slot that ``wake_q`` starts, never a
launch of a slot with a replay in flight) and drove random traffic on all
eight ports with random read lengths, host latency, function counts,
request gaps and start offsets. Neither the assertion nor the random test
is part of the project.

=============================== ============ =========== ===================
RTL of fd2648f                  random runs  hazard met  duplicate grant
=============================== ============ =========== ===================
base                            504          9           after each
change 1                        150          1           after each
change 2                        100          1           after each
=============================== ============ =========== ===================

The 12 bench runs met it in none of 48 seeded and 608 start-shifted runs.
About 30 random runs in each set failed by not draining within 40,000
cycles, with or without the fix and without the hazard, all with a request
on every port every cycle or 4 KB reads every third cycle. They were not
examined further.

The testbench's new ``hazard`` run gives the directed case. It drives
256-byte reads over 16 functions on each port with the host at 2,000
cycles for 6,000 cycles, 31 cycles after the first grant. Slot 82
(function 101) misses four times, gains a second request at cycle 10448,
and at cycle 10591 the scanner wakes it as the hold pointer takes it::

    ERROR cycle 10599: grant of tag 20 func 101 len 256 addr 0565b43f00000613 matches no pending request
    ERROR cycle 10619: grant of tag 9 func 101 len 256 addr 056500e200000693 matches no pending request

The run depends on that alignment: started at 0 cycles it passes the
cycle by, while 31, 33, 40, 52 and 60 meet it.

Fix
---

``hold_take`` now passes by a head that the scanner wakes in the same
cycle. A head woken one cycle earlier can still take the hold, but its
record is cleared before the held head could be replayed, so it is
replayed once. The pointer moves on, as it does whenever the head's record
is gone, so a head that misses again after the wake waits for the pointer
under a new record. The wait bound of the specification was not derived
again for this.

=============================== ================= =================
Check                           RTL of fd2648f    fixed RTL
=============================== ================= =================
``hazard`` run, base            fails, cycle      passes
                                10599
random runs, base               4 met in 200      none in 200
random runs, change 1           1 met in 150      none in 150
change 1 and 2 reproductions    fail              pass
bench, 13 runs, base            12 pass           13 pass
=============================== ================= =================

The bench counts include the new ``hazard`` run and the shared run's new
case for mutant 97, whose 24 heads are granted over 24 cycles on base,
change 1 and change 2 and over 47 cycles on the mutant.

Layout after the fix
--------------------

The whole flow ran again from synthesis (``make gds THREADS=4``, 2 min).
Synthesis gave 63,318 cells, 447 fewer than before, and the routed base
has +16.7 ps of setup slack at SS and +11.9 ps of hold at FF in the flow's
own timing, against +15.0 and +12.0 ps on the RTL of fd2648f.

Change 1's script, unchanged, left the path from ``u_admit.func3[7]`` into
``u_admit.st_free[2]`` at -13.8 ps routed (-3.7 ps on placement wires).
The path leaves the change's cells through seven cells of the base, which
the repair may not size. The script now opens the logic cells on the paths
through the new cells that still miss (3 paths, 42 cells) and repairs them
once more with 20 ps of margin. Change 1 then routes at +2.95 ps in the
flow's timing, with 268 cells added, 137 removed, 171 resized and 6 moved
(274 against the limit of 300). Change 2 needs no repair and adds 145
cells. Both revisions were proved equal to their patched RTL.

Sign-off's fast checks
----------------------

Every check of sign-off but the port-constraint audit (clocks, sdc,
constrained, exceptions) ran on the fixed base, in the working tree at
commit 06c6f85::

    signoff run signoff/rtp_top.toml --only lock,size,placement,structure,grid,bench,design,equiv,coverage,macros,frozen,crossings,parasitics,electrical,corners,slack,lvs,gatesim,routing,rtl,drc,power,mutants,ir,goals,record --out build/signoff/fast-base

    PASS  slack        42 of 42 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PARTIAL rtp_top (not signed off): 25 passed; not applicable: frozen; not run: antenna, clocks, sdc, constrained, exceptions, rebuilt, levels, faults

Each of the 25 checks that ran passed, and each recorded figure that they
measure lies within the record check's band of the base's rows.

=============================== ============== ==============
Figure                          signoff-5      fixed base
=============================== ============== ==============
Setup, func SS                  +23.7 ps       +28.9 ps
Hold, func SS / TT / FF         +33.5 / +21.2  +34.5 / +21.8
                                / +11.6 ps     / +11.4 ps
Shared-credit and deficit loops +96.4 /        +109.5 /
                                +100.6 ps      +86.5 ps
IR drop, VDD / VSS              1.33% / 1.39%  1.33% / 1.39%
Power at TT, workload           115.3 mW       113.5 mW
Cell area                       13,050.2 um2   12,876.8 um2
Cells at synthesis / placed     63,753 /       63,306 /
                                77,951         76,981
Mutants, all / control          30 / 18        30 / 18
Coverage, lines / branches      99.4% / 99.1%  99.4% / 99.1%
rtl compare points on random    50 of 56,490   43 of 56,490
=============================== ============== ==============

The loops' figures come from ``make closure-paths`` with this run's
parasitics, and both keep the 60 ps reserve of the change orders. The
worst setup path now runs from ``u_admit.shortfall4[5]`` into
``u_admit.u_defer.div_q[0][45]``.

The same checks then ran on both change revisions, laid on the fixed
base, in the working tree at commit c45788c:

=============================== ============== ==============
Figure                          change 1       change 2
=============================== ============== ==============
checks passed                   25 of 26       25 of 26
record check                    fails:         fails:
                                ``eco_cells``  ``synth_cells``
                                274 against    not recorded
                                262
Setup, func SS                  +10.8 ps       +10.8 ps
Hold, func FF                   +11.4 ps       +11.4 ps
Shared-credit loop              +57.1 ps       +57.1 ps
Deficit loop                    +86.5 ps       +39.6 ps
Cells added, removed            268, 137       145, 0
Cells resized, moved            171, 6         0, 0
Nets rerouted (sign-off)        761            322
Frozen                          passes         passes
Mutants, all / control          30 / 18        30 / 18
IR drop, VSS                    1.39%          1.39%
Power at TT, workload           113.5 mW       113.5 mW
=============================== ============== ==============

Both record failures are of the rows, not of the design: change 1's
``eco_cells`` row is of the layout before the fix, and change 2 has no
``synth_cells`` row (``signoff-7``). The new case of the shared run now
catches mutant 97 in sign-off's own draw on both changes, so only 92 and
103 survive. Change 1 takes 52.4 ps of the shared-credit loop's
+109.5 ps, and change 2 takes 46.9 ps of the deficit loop's +86.5 ps, so
each leaves the base's 60 ps reserve standing. The worst setup path of
both changes runs from ``u_admit.func3[7]`` into ``u_admit.tokens4[14]``.

``make -f flow/eco.mk eco-fails`` ran on the fixed revisions in 18
minutes, and both proofs refused the wrong revision.

Not run
-------

No whole sign-off run, record or release has been made on the fixed
design, and the port-constraint audit has not run on it. The releases of ``signoff-5``, ``signoff-6`` and ``signoff-7`` are
of the RTL of fd2648f, which holds the hazard.
