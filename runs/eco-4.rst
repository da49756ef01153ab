eco-4: both change orders laid again on the base after design review E15
=========================================================================

The base's RTL changed for design review E15 (speculative replays and one
hold for both shared pools), and its layout was closed again on the locked
outline at a placement density of 0.58, with the flow's wire values fitted
to sign-off. Change 1 now changes admission alone, and its floor applies
beside a hold too. Both change orders were laid again from an empty build
folder at 19ea86f: ``make revision-base``, ``make revision-eco1`` and
``make revision-eco2`` with ``THREADS=4``. The base took 6 minutes, and
each change revision about 5, with the equivalence proof included.

Cause and fix
-------------

The old script found no net to edit on the new base. Synthesis had merged
the pool compare, the compare beside a hold, their ORs and the select of
the two registered excesses into one structure of 140 cells. Probes found
no net for ``credits3 <= sc_avail``, for either compare beside a hold, for
either excess compare, or for ``credit_beside``. Of the decision, only
``sc_ok``, ``!credit_blocked`` and their AND had nets of their own, and
the AND is all that the grant and the wake read.

``eco/1/probe.patch`` now samples ``sc_ok && !credit_blocked``, and
``flow/eco.mk`` synthesizes it both on the start's RTL and on the changed
RTL. ``flow/eco1.py`` proves the three nets of the start's decision and
the one of the new netlist, copies the new netlist's decision down to the
nets that the start already computes, and moves the 11 pins that read the
start's decision to the copy. The copy reads 103 nets of the start.
Registers and ports among them are taken by name, and every other net is
proved equal to its partner in the new netlist first (124 proofs in all).
The deferred store's edits of the old script are gone with the change.

A first version kept the hand-built floor, 257 added to both registered
excesses ahead of their select (54 cells), and copied the rest (105
cells). Its adder sat between the excess registers and the select, and on
the flow's extraction the shared-credit loop fell from +103.6 to +28.8 ps.
With the floor copied from the patched synthesis, the loop has +67.6 ps
there, so the hand-built floor was dropped.

================================== ================== ==================
Figure                             Change 1           Change 2
================================== ================== ==================
start                              base               change 1
pins moved to new nets             11                 230
cells added                        214 (202 copied)   148
cells removed                      140                0
existing cells resized             168                0
cells moved                        4                  0
cells added plus moved (goal 300)  218                148
new flip-flops                     0                  0
nets rerouted (flow's count)       679                298
router and antenna violations      0 and 0            0 and 0
sinks proved by the AIG miter      99                 144
final netlist against its RTL      equal, 109 s       equal, 130 s
================================== ================== ==================

The four moved cells were resized by setup repair and no longer fitted
their places. They and the 140 removed cells are listed under ``frozen``
in ``signoff/rtp_top_eco1.toml``. Change 2's script ran unchanged on
change 1's database.

Loops
-----

Slack at SS with sign-off's parasitics (``signoff run ... --only
parasitics,slack`` on each revision, then ``make closure-paths``):

============================== =========== =========== ===========
Worst setup at SS              Base        Change 1    Change 2
============================== =========== =========== ===========
shared credits (``sc_free``)   +108.3 ps   +74.8 ps    +74.8 ps
arbiter (``deficit``)          +109.1 ps   +109.1 ps   +109.1 ps
whole block                    +24.4 ps    +22.3 ps    +22.3 ps
hold at FF, whole block        +12.3 ps    +12.3 ps    +3.8 ps
============================== =========== =========== ===========

Change 1 took 33.5 ps of the shared-credit loop's 60 ps reserve. The
loop's worst path passes no new cell::

    74.8 ps  register to register  20 cells  u_cpl.p3_ok$_SDFF_PP0_ -> u_admit.sc_free[11]$_SDFF_PP1_/D

It runs through the release decode and the pool's update adder. On the
base, the worst path through that adder into ``sc_free[11]`` had
+141.5 ps. Setup repair, which times the edit on placement wires, gave
nine of that adder's full adders another threshold voltage, five of them
LVT to RVT, and their chain lost 67 ps. A trial that kept
repair from giving any cell a smaller size left the loop at +39.3 ps on
the flow's extraction, so repair stays as it is. The worst endpoint of
the block after change 1 is ``u_admit.tokens4[8]`` (+21.7 ps in the
closure report, from ``u_admit.u_defer.token_slot[3]`` through the copied
decision), which holds no reserve.

The deficit loop's worst endpoint is the same after change 2, and its
next endpoints gained 10 to 20 ps. Hold at FF fell to +3.8 ps after
change 2, on three scan shift paths from ``head_data[18]`` to
``head_data[20]`` of port 3 into ``u_admit.u_defer.g_link[116]``. These
length bits lie below one credit, so change 2 moved their charge pins to a
tie cell and routed their nets again.

Sign-off
--------

``signoff run signoff/rtp_top_eco1.toml --only
bench,gatesim,slack,electrical,equiv,frozen,routing,drc,lvs,power,ir,goals``
and the same for change 2, one after the other, each with its own output
folder. Change 1's run took 38 minutes and change 2's 26, on a shared
machine:

====================== ========================= =========================
Check                  Change 1                  Change 2
====================== ========================= =========================
bench                  PASS (16 of 16)           PASS (16 of 16)
gatesim                PASS (24 of 24)           PASS (24 of 24)
slack                  PASS, setup +22.3 ps,     PASS, setup +22.3 ps,
                       hold +12.3 ps             hold +3.8 ps
electrical             PASS (13 of 13)           PASS (13 of 13)
equiv                  PASS (6 of 6)             PASS (6 of 6)
frozen                 PASS, 144 listed          PASS
routing                PASS, no violation        PASS, no violation
drc                    PASS, no violation        PASS, no violation
lvs                    PASS (7 of 7)             PASS (7 of 7)
power                  PASS, 113.05 mW           PASS, 113.05 mW
ir                     PASS, 1.39% (9.7 mV)      PASS, 1.39% (9.7 mV)
goals                  ERROR, no die area        ERROR, no die area
====================== ========================= =========================

Both runs end in SIGNOFF FAIL on ``goals`` alone. The die area is measured
by ``placement``, which the list leaves out::

    ERROR goals        4 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

The other four goals pass: grant and completion rates 0.9988, grant
latency 7 cycles, and ``eco_cells`` 218 for change 1 and 148 for change 2
against 300. Sign-off's own counts agree with the flow's report but for
the rerouted nets (699 and 330 against 679 and 298).

A second run of each configuration with ``--only
bench,placement,frozen,goals`` passed all five goals (die area
29,919 um2, placement, bench and frozen passing again), which gives
``goals`` its verdict: PASS on both revisions, in SIGNOFF PARTIAL runs.

``make -f flow/eco.mk eco-fails`` refused both wrong inputs. Change 1's
netlist against the RTL with both changes gave no proof within its budget,
which counts as refused, and change 2's edit against a synthesis without
change 2 stopped with 40 differing sinks.

Not run
-------

Sign-off's ``lock``, ``design``, ``coverage``, ``mutants``, ``size``,
``rtl``, ``structure``, ``crossings``, ``macros``, ``grid``, ``antenna``,
``corners``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``rebuilt``, ``levels``, ``faults`` and ``record`` were not run on either
revision, and ``parasitics`` ran only in the slack runs of the loop table.
The project's own checks of ``make signoff-eco1`` and ``signoff-eco2``
(floorplan and placed figures, scan shift, reset X, clock report and
hand-off views) were not run either. None of this is a release.

These layouts start from the base of ``closure-2`` (RTL of b7f5798) and
change 1's patch of that commit. Two later commits change what they
implement: 6eb133c puts the floor's 257 credits into change 1's live-pool
test in the deferred store, which the copied cone does not yet cover, and
f0801bc lets the base's hold pointer wait on a head whose outcome arrives.
Both change orders have to be laid again on a base built from the later
RTL before their figures stand for it.
