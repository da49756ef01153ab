eco-2: both change orders as proved edits, and their partial sign-off
=======================================================================

``make -f flow/eco.mk eco1 eco2`` laid both change orders on the routed
base, change 1 at d9ec55a and change 2 again at ea35a07, whose edit shares
its tie cells. The base was rebuilt from synthesis first, and its final
DEF is byte for byte the one of ``signoff-3``. Each change is now a
hand-written edit at the point of change (``flow/eco1.py``,
``flow/eco2.py``), found by register name and, for change 1, by probe
registers on a copy of the base RTL. Each edit was compared with the
patched RTL's synthesis at every sink on 2,048 random patterns and proved
at every sink behind it by an AIG miter before the layout stage ran.

================================== ================== ==================
Figure                             Change 1           Change 2
================================== ================== ==================
start                              base (signoff-3)   change 1
pins moved to new nets             88                 206
cells added                        154                143 (16 ties)
cells removed                      8                  0
existing cells resized             102                0
cells moved                        0                  0
cells added plus moved (goal 300)  154                143
nets rerouted (flow's count)       467                281
router and antenna violations      0 and 0            0 and 0
sinks proved by the AIG miter      170                144
final netlist against its RTL      equal, 36 s        equal, 53 s
setup at SS, flow's extraction     +16.6 ps           +16.6 ps
================================== ================== ==================

Change 1 adds 257 to both registered excesses ahead of their select (54
cells), builds the credits term and the reservation's case in place of
the base's credits compare (39 cells, the compare's 8 cells removed), adds
257 to the held token's amount (25 cells), and feeds the scanner's compare
with ``sc_free`` less 257, held at zero below (36 cells). Its RTL patch
writes the floor in those forms. Change 2 feeds each port's charge pins,
206 in all, with the rounded length: 8 cells of carry, 6 to 9 sum gates
and two ties a port. Its first layout tied every bit with a tie cell of its
own (177 cells); sharing them changed nothing else. A first
attempt put the excess increment after the select and the credits term as
a ripple compare. Those paths missed setup by 123 and 19 ps on the flow's
extraction, because the select's output is late and the pool's sum
reaches the compare bit by bit. The timing repair then sized 102 existing
cells on the touched nets of change 1 and none for change 2.

Sign-off, not a release
-----------------------

``signoff run`` with most checks (``--only``), without ``--release``, on
each revision's layout, with the configurations of c8250c0 (change 1's
eight removed cells listed under ``frozen``):

====================== ====================== ======================
Check                  Change 1               Change 2
====================== ====================== ======================
slack (42 items)       PASS                   PASS
setup, func, SS        +23.5 ps               +23.5 ps
hold, func, FF         +6.6 ps                +6.6 ps
electrical, corners,   PASS                   PASS
parasitics, routing
frozen                 PASS (8 listed)        PASS
equiv                  PASS                   PASS
rtl                    not run                PASS (42 points on
                                              random cycles)
design, size,          PASS                   PASS
structure, crossings,
placement, macros,
grid, drc, lvs
bench                  OPEN (E15)             OPEN (E15)
gatesim                not run                FAIL: workload (E15), on
                                              the 177-cell layout
power, ir              not run                ERROR: workload fails, on
                                              the 177-cell layout
goals                  not run                ERROR: no rate figures
record                 not run                ERROR: no row for the
                                              configuration
====================== ====================== ======================

Change 2's first layout (177 cells, with a tie a bit) had every check of
the table run on it. Its second (143 cells) had them run again but for
``gatesim``, ``power``, ``ir``, ``goals`` and ``record``, with the same
verdicts. The first try of DRC and LVS on the second layout failed on the
first layout's GDS, which ``flow/eco.mk`` had not merged again (1,632
wires and 300 cells differed). The GDS now follows the database, and both
checks passed on the merged GDS.

Not run: ``sdc``, ``constrained``, ``exceptions`` and ``clocks``, which
wait on the four-hour audit of the port constraints, and ``coverage`` and
``mutants``, which need every run of the bench to pass. A first whole run
of change 2 ended without a verdict after about 20 minutes, with the same
results in the checks it had reached; the cause was not found.

With sign-off's parasitics at SS (``make closure-paths`` on each
revision), the shared-credit loop into ``u_admit.sc_free`` has +41.0 ps
after change 1, against +111.3 ps on the base, so change 1 took 70.3 ps,
10.3 ps more than the 60 ps reserve. Its worst path starts at
``u_admit.func3`` and runs through the release of the decision edge and
the three-operand sum. The arbiter's loop into ``u_arbiter.deficit`` has
+111.5 ps after change 1 and +111.6 ps after change 2: the rounded length
does not reach its worst paths.

The project's checks passed on both revisions: the floorplan check on the
final DEF (19 of 19), the scan shift through all 16 chains (17,719 flops),
the reset four-state check and the placed figures (SLVT 5.5% of cells).
``make -f flow/eco.mk eco-fails`` refused both wrong inputs: change 1's
netlist against the RTL with both changes gave no proof within 1,200 s,
which counts as refused, and change 2's edit against a synthesis without
change 2 stopped with 48 differing sinks.

E15 and the workload run
------------------------

The slow-host phase of ``test=workload`` (host latency 24 cycles) measures
0.124 grants a cycle on both revisions against the 0.882 that it asks for
(98% of the 27 / 30 that the floor's 27 reads in flight allow). Sign-off
runs the power, IR and gate-level simulations on that run, so they fail
with it, and the goals lack its figures. No change revision can pass a
release while it stands.

Three prototypes of a looser shared-credit hold were simulated on change
1's RTL in a scratch copy, not in the repository, with every other run of
the bench passing:

======================================================= ================
Prototype                                               Slow-host rate
======================================================= ================
RTL as it is                                            0.124
other functions draw and are woken while the pool       0.860
keeps the held amount beyond the floor
as above, or when the draw is at least the held amount  0.877
a draw at least the held amount passes the hold, and    0.877
the scanner wakes other functions' heads while it lasts
======================================================= ================

The last is the smallest: a 13-bit compare in admission and a slot compare
in the scanner. It ends the collapse, and the rate stays 2.5% under the
credit bound, where each woken head's replay still costs a few cycles. It
changes the hold rule of the frozen base (review row E2 and the starvation
rule), and it still misses the bench's 98%, so it was not put into either
change.
