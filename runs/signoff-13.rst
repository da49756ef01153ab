signoff-13: whole run of the base of held-pool-3 with --record
==============================================================

``make signoff LEVELS=base SIGNOFF_FLAGS=--record THREADS=4`` ran in the
work tree at commit 4211990 from 05:50 to 07:36, 1 hour 46 minutes, on the
base laid out from the RTL of 8758af8 (``held-pool-3``), with the testbench
that holds the three new hold cases. The audit of the port constraints
started 14 minutes in, and its two single-threaded timing sessions were
held to a core each at a raised priority from the start (``taskset -cp``,
``renice -n -15``). Change 1's whole run (``signoff-14``) started 15
minutes after this one, and change 2's (``signoff-15``) two hours after. The
machine used up to 34 GB in this run's first 10 minutes, and up to 41 GB
with all three runs.

::

    PASS  bench        16 of 16 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  slack        42 of 42 items passed, 459 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1282 s
            note: survivor 93 (control): rtl/rtp_defer.sv:693: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): rtl/rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  exceptions   3 of 3 items passed, 6107 s
    PASS  sdc          23 of 23 items passed, 6109 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rtp_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes are those of ``signoff-10``: DRC on 65 of 325 windows, LVS
traced through metal only, the rtl check resting 42 of 56,919 compare
points on random cycles, the SRAM's typical-only timing view, and power
and IR drop as estimates. Control mutant 92, which survived ``signoff-10``,
is caught by the case added in d52f1d6.

Figures against the last record (``signoff-10``, design of 406c534)
-------------------------------------------------------------------

=========================== ============= =============
Figure                      signoff-10    signoff-13
=========================== ============= =============
setup slack, SS             +33.0 ps      +32.7 ps
hold slack, SS / TT / FF    +32.6 / +21.6 +34.2 / +22.2
                            / +10.5 ps    / +12.1 ps
cells at synthesis          63,860        62,930
cell area                   13,227.3 um2  12,970.8 um2
placed cells                78,521        76,823
wire length                 631,017 um    653,955 um
power, sustained workload   115.1 mW      114.8 mW
static IR drop, VDD / VSS   1.33% / 1.39% 1.33% / 1.39%
control mutants caught      17 of 20      18 of 20
lines / branches covered    99.5% / 99.1% 99.4% / 98.9%
grant and completion rate   0.9988        0.9988
grant latency               7 cycles      7 cycles
=========================== ============= =============

The record of the base in ``runs/signoff.csv`` is now that of this run.

The project's checks after the run
----------------------------------

The layout picture, the hand-off views of the base, the clock report, the
closure paths on this run's parasitics, the floorplan check, the scan shift
through all 16 chains, the four-state reset check and the placed figures
passed, and each check's bad input was refused. The floorplan's
utilization, 47.87% against 46%, is the listed miss of ``signoff/pending``;
placed utilization is 58.04%, SLVT 8.57% of logic cells. The clock report
gives a mean ``clk`` arrival of 338.3 ps at SS and 189.2 ps at FF, with a
register skew of 15.3 and 15.9 ps. With this run's parasitics at SS the
shared-credit loop keeps +107.4 ps and the arbiter's deficit loop +91.4 ps,
both above the 60 ps reserve.

Not run: a release run (``--release``), which can't pass while the
utilization row stands in ``signoff/pending``.
