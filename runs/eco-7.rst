eco-7: change 1 against the disturbance limit on the fixed base
===============================================================

Change 1 laid on the base of ``own-release-1`` took 374 cells added and 53
moved against the statement of work's limit of 300 (``eco-6``). This run
looked for the cause and tried three further forms of the edit. Each form
was laid on the routed base of 2b5a6de with the layout stage
(``flow/eco.tcl``, 16,384 patterns for the searches), and the kept one was
laid again by ``make revision-eco1 THREADS=4`` and ``make revision-eco2
THREADS=4`` at commit 8f02d54.

Where the time goes
-------------------

Before repair, the worst path through eco-6's new cells ran from
``u_admit.sc_free[0]`` through the deferred store's live-pool floor
(``SC - 257``, a ripple of seven AND gates) into the scanner's compare and
on to ``u_admit.u_defer.spec_busy[71]``, at -532.7 ps. Sizing the new cells
alone, with nothing else changed, brought it to -185.3 ps. The next worst
paths ran from the pool's adder through the copied credit decision (216
cells) to ``u_admit.u_tag_alloc.rr_bank``, at -257.7 ps before sizing. The
copy reads the start's sum of the pool and both releases, whose high bits
arrive late (the base's own decision does not wait for them), and compares
in a ripple after it.

Form A, kept (8f02d54)
----------------------

The floor's borrows are formed at two levels in the fastest threshold
voltage, each output in the sense its loads read (34 cells, was 41). The
layout stage sizes the new cells alone before it opens the start's cells
and buffers, no longer opens the launch clock's buffers, and does not place
a crowded die again; the last two changed no figure of this run.

================================== ==================
Figure (flow timing, SS)           Change 1
================================== ==================
netlist edit                       287 added, 153
                                   removed, 80 pins
                                   moved, proof equal
worst through the new cells        -307.3 ps; -195.8 ps
                                   after sizing them
setup repair                       45 buffers, 359
                                   resized
layout (added, moved)              332, 39
routed setup / hold FF             +27.9 ps / +11.6 ps
shared-credit loop / deficit loop  +28.1 ps / +85.6 ps
equivalence with the patched RTL   passes
================================== ==================

Change 2 on it adds 144 cells and moves none; setup +27.9 ps, hold at FF
+11.6 ps, equivalence passes. Of change 1's 39 moved cells, two are a
clock buffer (``clkbuf_leaf_525_clk``) and a flip-flop that neither repair
nor the legalizer of the layout stage reports moving (the second
legalization moved no cell); why they moved was not found. Both stand in
the frozen list.

Sign-off judged change 1 of 8f02d54 in part (``signoff run
signoff/rtp_top_eco1.toml --only
frozen,goals,equiv,slack,parasitics,corners,routing,antenna,electrical``,
16 minutes)::

    PASS  equiv        6 of 6 items passed, 222 s
    PASS  frozen       6 of 6 items passed, 282 s
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 192 changes
    PASS  electrical   13 of 13 items passed, 532 s
    PASS  parasitics   3 of 3 items passed, 537 s
    PASS  slack        42 of 42 items passed, 542 s
    PASS  corners      11 of 11 items passed, 542 s
    PASS  routing      5 of 5 items passed, 944 s
    ERROR goals        0 of 5 items passed, 0 s
            fail eco_cells: 371 (at most 300) [open: ...]
    figures: ... setup_slack_ns=0.032977 hold_slack_ns=0.011333 eco_cells=371

Setup is +33.0 ps and hold +11.3 ps with sign-off's parasitics. The goals
check also reported as errors the four figures that only a whole run
measures (the bench's rates and latency, the die area). The other checks,
change 2 and a whole run were not run.

Form B, refused: the floor on the compares' operands
----------------------------------------------------

The two registered excesses took +257 at every load of their registers, the
start's credit-only compares read ``SC - 257`` forced to 0 below the floor,
and the no-need test joined the pool compare: 205 cells. Random patterns
told 36 sinks apart. Two causes were found: the edit read the registers'
outputs as the RTL bits, which synthesis may keep inverted (the forms after
it find every input by a probe), and in four of the five examined patterns
``SC`` lay between 127 and 384. There the credit compare ``C <= SC`` passes
every read of at most 127 credits, so synthesis is free to leave the start's
excess compare undefined, and the floor needs it exact up to 384. The second
cause rules the form out; it was not tried again.

Form C, not kept: the decision built anew
-----------------------------------------

The changed pool compare and compare beside a hold are built from the
start's nets, found by probe registers: ``e' = excess + 257`` (14 bits), the
excess compares against the pool with both releases as majority chains,
and the credit-only compares as ``SC >= 512 or SC[8] and SC[7:0] > C``
(with ``C + held`` beside a hold). The no-need test is copied as before,
and the side path of eco-6 is copied again. A unit test of the arithmetic
against 3,000 random operands found no difference.

================================== ============== ==============
Figure (flow timing, SS)           One chain      Halves, carry
                                                  select
================================== ============== ==============
netlist edit, proof                228, equal     244, equal
setup repair                       67 buffers     66 buffers
layout (added, moved)              295, 89        310, 65
routed setup                       -32.5 ps       -80.7 ps
================================== ============== ==============

Both fail setup after repair. After sizing the new cells the worst path is
again the floor's, at -195.8 ps, and the repair then leaves paths through
the floor and the chains into ``u_admit.u_bucket.pool`` and the records'
``released_q``. The edit is kept as ``eco-7-decision.patch`` (applies to
8f02d54: ``flow/eco1.py``, ``flow/eco_netlist.py`` and the probe patch),
in no revision and outside the build and CI.

Result
------

Change 1 misses the limit in all four forms on this base; the best that
meets timing is form A, 332 added and 39 moved (371). What limits it: the
live-pool floor starts paths of about 900 ps from the pool register through
the scanner's compares into the slot registers, and its 52 loads are spread
across the block; the copied decision alone is 216 cells. Form C's decision
(169 cells) with a floor that meets timing would leave about 80 cells of the
limit for repair. Neither change revision went through sign-off in this
run.
