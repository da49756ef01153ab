eco-8: both change orders on the base of held-pool-1
====================================================

The base was laid out again from the RTL of ``held-pool-1`` (406c534), and
both change orders were laid on its routed database by ``make
revision-eco1 THREADS=4`` and ``make revision-eco2 THREADS=4`` with the
scripts of 8f02d54 (form A of ``eco-7``).

The first try stopped in change 1's proof. Two units' ``rst_q`` registers
sampled the synchronized reset through a pair of inverters on one branch,
so the script found two sampled nets where it takes one::

    eco: FAIL the units' reset samples read 2 nets, not one

The walk back from each sample now passes inverters and keeps the polarity
(59ae697). On the base synthesized from the RTL between the two forms of
``held-pool-1``, change 1 then failed its proof on the borrow pool's
register, whose logic reads a second copy of the credit decision that the
side-path search did not match ("no net behind the side loads has a match
that clears the 2 counterexamples"). That base was dropped with its RTL.
On the base of 406c534 the search is not needed, and both changes passed.

================================== ================== ==================
Figure (flow timing, SS)           Change 1           Change 2
================================== ================== ==================
netlist edit                       248 added, 136     145 added,
                                   removed, 58 pins   189 pins moved
                                   moved
copied credit decision             191 cells over     \-
                                   115 nets
proof of the edit                  equal, 411 sinks   equal, 144 sinks
setup repair                       35 buffers, 357    none
                                   resized
layout (added, moved)              283, 9 (292)       145, 0
routing violations, antennas       0, 0               0, 0
routed setup / hold FF             +14.1 ps / +10.6   +14.1 ps / +10.6
shared-credit loop / deficit loop  +64.6 ps / +79.3   +64.6 ps / +84.4
equivalence with the patched RTL   passes             passes
================================== ================== ==================

Change 1 takes 292 cells against the limit of 300, where it took 371 on
the base of 2b5a6de (``eco-7``). Its copied decision is 191 cells, against
216 there, and its repair moved 9 cells, against 39. Both follow from the
new synthesis of the start; the cause was not looked into further. The
loop figures are the flow's, timed on the SDC alone.

``scripts/frozen_except.py`` wrote change 1's 136 removed and 9 moved cells
into its sign-off configuration (6ed9c66). Change 2 removes and moves none.

Sign-off in part
----------------

Both change revisions went through every check but the port audit
(``signoff run signoff/rtp_top_ecoN.toml --only`` with all checks except
clocks, sdc, constrained and exceptions, 16 and 21 minutes, beside the
base's whole run of ``signoff-10``). Change 1's first run failed only its
goals check, on the pending row of ``eco-7``::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/eco_cells: nothing fails under the pending row rtp_top_eco1:goals:eco_cells: remove the row

The row was removed (its goal item passes at 292 cells). Change 2's run
gave SIGNOFF PARTIAL with 25 checks passed.

================================== ================== ==================
Figure (sign-off, partial runs)    Change 1           Change 2
================================== ================== ==================
cells added plus moved             292                145
setup slack, SS                    +28.0 ps           +28.0 ps
hold slack, SS / TT / FF           +32.6 / +21.6 /    +32.6 / +21.6 /
                                   +10.5 ps           +10.5 ps
power, sustained workload          115.1 mW           115.1 mW
static IR drop                     1.39%              1.39%
grant rate, latency                0.9988, 7 cycles   0.9988, 7 cycles
mutants, control mutants           100%, 85%          100%, 85%
================================== ================== ==================

With each partial run's parasitics (``make closure-paths`` with
``CLOSURE_SPEF`` and ``CLOSURE_DB`` of the revision), the shared-credit
loop keeps +69.5 ps on change 1 and +69.6 ps on change 2, and the deficit
loop +87.6 ps and +92.4 ps, above the 60 ps that the base keeps for them.

Both draws leave control survivors 92 (the hold's credit pool term of
``token_covered`` stuck at 1), 93 (where the round robin resumes after an
idle cycle) and 104 (equivalent, as before). The port audit, and with it a
whole run and ``--record`` of either change revision, was not run.
