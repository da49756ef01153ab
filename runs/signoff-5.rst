signoff-5: release run of the base revision at the design of fd2648f
=====================================================================

``make signoff THREADS=4 LEVELS=base SIGNOFF_FLAGS=--release`` ran in a
clean clone of commit 0dfd32a, with the locked limits beside it as CI has
them. The design files are those of fd2648f (base RTL of f0801bc); later
commits touch only run records and documents. The flow rebuilt every stage
from synthesis to GDS and the hand-off views, and the whole ``make
signoff`` took 107 minutes and ended without an error::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 6106 s
    PASS  constrained  19 of 19 items passed, 6107 s
    PASS  clocks       16 of 16 items passed, 6107 s
    PASS  sdc          23 of 23 items passed, 6108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS rtp_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds only the project's own floorplan row, which names
no sign-off check, and the release judged nothing open. The record check
compared the run with the base's rows of ``record-1`` and ``record-2``.

=============================== ==============
Figure                          signoff-5
=============================== ==============
Setup, func SS                  +23.7 ps
Hold, func SS / FF              +33.5 / +11.6 ps
Mean ``clk`` arrival, SS / FF   335.6 / 190.1 ps
IR drop, VDD / VSS              1.33% / 1.39%
Power at TT, workload           115.3 mW
Cell area                       13,050.2 um2
Wire length                     640,051 um
Timed endpoints                 77,340
Mutants, all / control          30 / 18 (survivors 92, 103)
Coverage, lines / branches      99.4% / 99.1%
rtl compare points on random    50 of 56,490
DRC markers not judged          52,100 in 16 rules, 65 of 325 windows
=============================== ==============

After sign-off, ``make signoff`` ran the project's own scripts on the
final layout and netlist: the clock measurement (mean ``clk`` arrival
335.5 ps at SS and 190.2 ps at FF, register skew 30.6 and 14.8 ps), the
closure figures, the floorplan check (every item passed), the scan shift
through all 16 chains (18,132 flops), the four-state check of the control
outputs on the RTL and both netlists, and the placed figures; every bad
input of those checks was refused.

Not run or not judged: antenna (the kit has no antenna rules), frozen,
rebuilt, levels and faults (nothing of theirs is configured for the base).
This run judged the base alone; the release runs of change 1 and change 2
are still to come.
