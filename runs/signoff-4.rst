signoff-4: release run of the base revision with the later testbench
=====================================================================

``make signoff THREADS=4 LEVELS=base SIGNOFF_FLAGS=--release`` ran in a
clean clone of commit 4547711, with the locked limits beside it as CI has
them. Since ``signoff-3`` (823ed20) the base's RTL, constraints and flow are
unchanged, and the testbench has the tick-phase test of ``mutants-4`` and
the tests of review rows E2, E9 and E10. The flow rebuilt every stage from
synthesis to GDS and the hand-off views in 5 minutes. Its final DEF
is byte for byte the one that ``make revision-base`` built in the working
tree on the same day, and every layout figure equals that of
``signoff-3``. The whole ``make signoff`` took 4 hours 6 minutes and ended
without an error::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 419 s
    PASS  slack        42 of 42 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1733 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  clocks       16 of 16 items passed, 14201 s
    PASS  sdc          23 of 23 items passed, 14203 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtp_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` held only the two rows of the change revisions' workload
run, which name those configurations, and the base's release judged
nothing open. The record check compared this run with the figures of
``signoff-2`` in ``runs/signoff.csv``, all within 2%.

=============================== ============== ==============
Figure                          signoff-3      signoff-4
=============================== ============== ==============
Setup, func SS                  +25.3 ps       +25.3 ps
Hold, SS / TT / FF              +32.4 / +21.6  +32.4 / +21.6
                                / +6.4 ps      / +6.4 ps
Mean ``clk`` arrival, SS        299.3 ps       299.3 ps
IR drop, VDD / VSS              1.33% / 1.39%  1.33% / 1.39%
Power at TT, workload           112.3 mW       112.3 mW
Cell area                       12,347.1 um2   12,347.1 um2
Wire length                     557,953 um     557,953 um
Placed cells                    73,649         73,649
Mutants, all / control          28 / 19        29 / 19
Coverage, lines / branches      98.8% / 98.0%  99.4% / 99.0%
=============================== ============== ==============

The later tests raise line coverage to 99.4% and branch coverage to 99.0%,
and the tick-phase test catches one more mutant (29 of 30, 19 of 20). The
survivors are 26 and 99, as in ``mutants-4``: a stuck reset term of a list
link's valid bit and a stuck ``p1_ok`` in the completion path's relcopy
read enable, which ``mutants-2`` argues are equivalent at the ports.

After sign-off, ``make signoff`` ran the project's own scripts on the final
layout and netlist: the floorplan check (19 of 19), the scan shift through
all 16 chains (17,719 flops), the four-state check of the control outputs
on the RTL and both netlists, the placed figures (SLVT 5.54% of 73,649
cells), the clock measurement (mean ``clk`` arrival 299.2 ps at SS, register
skew 26.8 ps) and the closure figures, and every bad input of those checks
was refused.

Not run or not judged: antenna (the kit has no antenna rules), frozen,
rebuilt, levels and faults (nothing of theirs is configured). Sign-off's
DRC ran on 65 of the die's 325 windows, LVS traced metal and vias only, and
the rtl check rests 42 compare points on random cycles. Paths through an
SRAM rest on its typical-only view and are estimates. This run judged the
base alone; the change revisions were not part of it.
