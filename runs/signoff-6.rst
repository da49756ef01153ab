signoff-6: release run of the change-1 revision at the design of fd2648f
========================================================================

``make gds THREADS=4`` and then ``make signoff THREADS=4 LEVELS="eco1
eco2" SIGNOFF_FLAGS=--release`` ran in a clean clone of commit f8b29f6,
with the locked limits beside it as CI has them. The design files are
those of fd2648f, the same as in ``signoff-5``. Later commits touch only
run records and documents. The base took 1 minute 40 seconds to GDS. The
change-1 revision was then laid by its scripts on the base, proved equal
to its patched RTL and signed off. Its level of ``make signoff`` took
110 minutes, 103 of them in the sign-off command, and ended without an
error. Change 2 followed in the same make (``signoff-7``).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 297 s
    PASS  slack        42 of 42 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 851 s
    PASS  exceptions   3 of 3 items passed, 6196 s
    PASS  clocks       16 of 16 items passed, 6196 s
    PASS  constrained  19 of 19 items passed, 6197 s
    PASS  sdc          23 of 23 items passed, 6198 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       39 of 39 items passed, 0 s
    SIGNOFF PASS rtp_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release, with no check left unrun.
``signoff/pending`` holds only the project's floorplan row, which names no
sign-off check. The record check compared 37 figures with change 1's rows
of ``record-1`` and ``record-2``, and each equals its recorded value.

Frozen figures
--------------

The frozen check found no change to the pins, their order, the outline,
the clock tree or the placement of the base's cells beyond the 154 that
``frozen.except`` lists. The change counts are sign-off's own.

=============================== =========
Change                          Change 1
=============================== =========
cells added                     249
cells removed                   141
cells resized                   179
cells moved                     13
added plus moved (limit 300)    262
nets rerouted                   736
=============================== =========

Sign-off counts 736 rerouted nets where the change script counts 710, as
in ``eco-5``.

Figures
-------

=============================== ============== ==============
Figure                          last record    signoff-6
=============================== ============== ==============
Setup, func SS                  +22.4 ps       +22.4 ps
Hold, func SS / TT / FF         +11.6 ps (FF)  +33.5 / +21.8 / +11.6 ps
Recovery, ``rst_n``             \-             +977.5 ps
IR drop, VDD / VSS              \-             1.33% / 1.39%
Power at TT, workload           115.29 mW      115.29 mW
Cell area                       13,062.8 um2   13,062.8 um2
Wire length                     641,570 um     641,570 um
Synthesized cells               63,901         63,901
Timed endpoints                 77,340         77,340
Mutants, all / control          \-             30 / 17 (survivors 92, 97, 103)
Coverage, lines / branches      \-             99.4% / 99.1%
rtl compare points on random    \-             51 of 56,490
DRC markers not judged          \-             52,145 in 16 rules
=============================== ============== ==============

The worst setup path runs from ``u_admit.ahead3`` to
``u_admit.st_free[4]``, and the worst hold path at FF is a scan shift
from ``g_list[171].tail_q[0]`` into ``g_list[79].tail_q[2]``. IR drop,
power and the mutant draw equal those of ``record-2``'s whole run of
change 1.

Project scripts
---------------

After sign-off, ``make signoff`` ran the project's own scripts on the
final layout and netlist of change 1. Each passed, and each refused its
bad inputs:

- the clock measurement: mean ``clk`` arrival 335.5 ps at SS and 190.2 ps
  at FF, register skew 30.8 and 14.8 ps, worst clock-pin slew 43.7 ps
- the closure figures: the shared-credit loop (``u_admit.sc_free``) at
  +68.0 ps and the arbiter's deficit loop at +100.6 ps in the func mode
  at SS, against the reserve of 60 ps
- the floorplan check: 18 items passed and the utilization row listed as
  a miss
- the scan shift through all 16 chains (18,132 flops)
- the four-state check of the control outputs on the patched RTL and on
  both netlists
- the placed figures: 58.37% placed, SLVT 5.99% of 78,059 cells

Not run or not judged: antenna (the kit has no antenna rules), rebuilt,
levels and faults (nothing of theirs is configured for change 1). No
hand-off views are built for change 1.
