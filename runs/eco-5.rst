eco-5: both change orders laid on the closure-3 base
====================================================

Both change orders were laid again on the base of ``closure-3`` (RTL of
f0801bc, flow of 686b7db), now with the floor in change 1's live-pool test
of the deferred store. ``make revision-eco1 THREADS=4`` and ``make
revision-eco2 THREADS=4`` ran with the scripts of commit f204a85. Each
change took about five minutes, with the equivalence proof included.

Change 1
--------

Change 1 now edits two places. The deferred store's live-pool test counts
the floor's 257 credits against the pool. ``eco/1/rtl.patch`` takes them
off the pool's register (``sc_free > 256`` and ``sc_free - 257`` against
the part), because the part arrives late through the record read, and
the first form, with 257 added to the part, lost 107 ps on that path.
``flow/eco1.py`` finds the pool's bits and the parts' top bits by probes,
builds the subtractor once (40 cells), and moves the compares' 49 pool pins
and 2 top-bit pins to it.

In admission, a first version copied the change's whole credit decision
from the patched synthesis, as in ``eco-4``. It met the budget (260 cells
added and 13 moved) but left -26.2 ps of setup at SS in the flow, on the
grant counters, tag pool and token counts. The hold of another function
(``blk_credit && blk_credit_func != func3``) arrives late through the
deferred store's tokens, and in the copy it passed ten levels; on the base
the same net had +29.9 ps. The script now copies only the change's pool
compare, compare beside a hold and no-need test (190 cells over 102 nets
of the start), takes the hold term from the start, where the change keeps
its function, and ANDs it in last::

    blocked = hold_other && !(need_none || beside)
    credit  = pool_ok && !blocked

The late term then passes two gates.

================================== ================== ==================
Figure                             Change 1           Change 2
================================== ================== ==================
start                              base               change 1
pins moved to new nets             61                 193
cells added by the edit            246                144
cells added by repair              3                  0
cells removed                      141                0
existing cells resized             179                0
cells moved                        13                 0
cells added plus moved (goal 300)  262                144
new flip-flops                     0                  0
nets rerouted (flow's count)       710                276
router and antenna violations      0 and 0            0 and 0
sinks proved by the AIG miter      283                144
final netlist against its RTL      equal, 69 s        equal, 129 s
================================== ================== ==================

The 141 removed and 13 moved cells are listed under ``frozen`` in
``signoff/rtp_top_eco1.toml``, written from the change report by
``scripts/frozen_except.py``. Change 2's script ran unchanged on change 1's
database.

Loops
-----

The flow's slack at SS after each change, on its own extraction, with no
reserve added (``eco_loops.txt``), against the base's flow slack on the
route stage's extraction:

============================== =========== =========== ===========
Worst setup at SS, flow        Base        Change 1    Change 2
============================== =========== =========== ===========
whole block                    +15.0 ps    +13.5 ps    +13.5 ps
shared credits (``sc_free``)   +89.5 ps    +58.1 ps    +58.1 ps
arbiter (``deficit``)          +93.3 ps    +93.3 ps    +105.0 ps
hold at FF, whole block        +12.0 ps    +12.0 ps    +12.0 ps
============================== =========== =========== ===========

With sign-off's parasitics of each run below (``make closure-paths
SIGNOFF_DIR=build/signoff/eco1-s8`` and the same for change 2), against
``closure-3``'s:

============================== =========== =========== ===========
Worst setup at SS, sign-off    Base        Change 1    Change 2
============================== =========== =========== ===========
shared credits (``sc_free``)   +96.4 ps    +68.0 ps    +68.0 ps
arbiter (``deficit``)          +100.6 ps   +100.6 ps   +116.5 ps
============================== =========== =========== ===========

Change 1 takes 28.4 ps of the shared-credit loop's 60 ps reserve with
sign-off's parasitics, and 31.4 ps in the flow's timing. The loop's worst
path runs from the release's function register ``u_cpl.p3_func[2]`` into
``u_admit.sc_free[2]`` through 27 cells.

After change 2 the deficit loop's worst endpoint has 15.9 ps more, and its
worst path is 20 cells long against 29 on the base. Hold at FF stays at
+11.6 ps after change 2 (``eco-4`` had +3.8 ps there).

Sign-off
--------

``signoff run signoff/rtp_top_eco1.toml --only bench,gatesim,slack,
electrical,equiv,frozen,routing,drc,lvs,power,ir,placement,goals --out
build/signoff/eco1-s8``, and the same for change 2 into ``eco2-s8``, one
after the other. The first attempt ran both at once beside other work, and
the machine's memory ran out (both were killed after ``frozen``). Before
that, both benches had failed the ``shared`` run: the two newest cases did
not yet set their levels 257 higher under change 1 (commit 077f5ad). The
runs below had that fix and the first form of the repeated trial at the
release edge. The final form (commit fd2648f) changes only the repeat, and
its ``shared`` run passed on all three revisions on its own; ``bench`` and
``gatesim`` then ran again at that commit (see below).

====================== ========================= =========================
Check                  Change 1                  Change 2
====================== ========================= =========================
bench                  PASS (16 of 16)           PASS (16 of 16)
gatesim                PASS (24 of 24)           PASS (24 of 24)
slack                  PASS, setup +22.4 ps,     PASS, setup +22.4 ps,
                       hold +11.6 ps at FF       hold +11.6 ps at FF
electrical             PASS (13 of 13)           PASS (13 of 13)
equiv                  PASS (6 of 6)             PASS (6 of 6)
frozen                 PASS, 154 listed          PASS
routing                PASS, no violation        PASS, no violation
drc                    PASS, no violation        PASS, no violation
lvs                    PASS (7 of 7)             PASS (7 of 7)
power                  PASS, 115.29 mW           PASS, 115.29 mW
ir                     PASS, 1.39% (9.7 mV)      PASS, 1.39% (9.7 mV)
placement              PASS, die 29,919 um2      PASS, die 29,919 um2
goals                  PASS (5 of 5)             PASS (5 of 5)
====================== ========================= =========================

Change 1's run took 31 minutes and ended in SIGNOFF PARTIAL with 13
checks passed. Its goals are the grant and completion rates (0.9988), the
grant latency (7 cycles), the die area and ``eco_cells``, 262 against 300.
Sign-off counts 736 rerouted nets against the flow's 710, and its other
counts agree with the change report. The slow-host phases give 0.997 to
1.000 of every bound on change 1, as on the base.

Change 2's run took 40 minutes and ended in SIGNOFF PARTIAL with 13
checks passed, ``eco_cells`` 144 against 300. Sign-off counts 293
rerouted nets against the flow's 276. Its bench runs took 40.7 s in all,
and sign-off notes that over 40 s slows gatesim and mutants.

``signoff run ... --only bench,gatesim`` then ran at commit fd2648f, with
the final repeat of the draws at the release edge, on the base
(``base-tb-s8``) and on change 1 (``eco1-tb-s8``). Change 2's run above
already had that testbench. All passed, with bench 16 of 16 and gatesim 24
of 24 on each.

``make -f flow/eco.mk eco-fails`` refused both wrong inputs. Change 1's
netlist against the RTL with both changes gave no proof within the
checker's budget, which counts as refused, and change 2's edit against a
synthesis without change 2 stopped with 40 differing sinks.

Not run
-------

Sign-off's ``lock``, ``design``, ``coverage``, ``mutants``, ``size``,
``rtl``, ``structure``, ``crossings``, ``macros``, ``grid``, ``antenna``,
``corners``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``rebuilt``, ``levels``, ``faults`` and ``record`` were not run on either
revision. The project's own checks of ``make signoff-eco1`` and
``signoff-eco2`` (floorplan and placed figures, scan shift, reset X, clock
report and hand-off views) were not run either. None of this is a release.
