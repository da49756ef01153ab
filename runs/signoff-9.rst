signoff-9: whole run of the fixed base with --record
====================================================

``make signoff LEVELS=base SIGNOFF_FLAGS=--record THREADS=4`` ran in the
work tree at commit 299d022, whose design files are those of 2b5a6de (RTL
of ``own-release-1``), with the base's layout of that commit. It started at
12:36 and ended at 17:01, 265 minutes. The first 30 minutes of checks took
as long as in ``signoff-8``; the audit of the port constraints, two
single-threaded timing sessions, took the other 3 hours 50 minutes, and
slowed to a third of its pace while a partial sign-off run of change 1
shared the machine (``eco-7``). The machine used up to 30 GB in the first
half hour, with change-order trials beside the run, and about 13 GB in the
audit.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  crossings    4 of 4 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 756 s
    PASS  electrical   13 of 13 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 842 s
    PASS  slack        42 of 42 items passed, 851 s
    PASS  corners      11 of 11 items passed, 852 s
    PASS  macros       7 of 7 items passed, 1044 s
    PASS  gatesim      24 of 24 items passed, 1421 s
    PASS  rtl          7 of 7 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1585 s
    PASS  power        4 of 4 items passed, 1617 s
    PASS  mutants      2 of 2 items passed, 1622 s
            note: survivor 92 (control): rtl/rtp_defer.sv:678: ...
            note: survivor 103 (control): rtl/rtp_cpl.sv:385: ...
    PASS  routing      5 of 5 items passed, 1698 s
    PASS  ir           2 of 2 items passed, 1819 s
    PASS  exceptions   3 of 3 items passed, 15689 s
    PASS  constrained  19 of 19 items passed, 15689 s
    PASS  clocks       16 of 16 items passed, 15689 s
    PASS  sdc          23 of 23 items passed, 15691 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtp_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that sign-off printed are those of ``signoff-5``: DRC on 65 of
325 windows, LVS traced through metal only, the rtl check resting 50 of
56,913 compare points on random cycles, the SRAM's typical-only timing
view, power and IR drop as estimates.

Figures against the last record (``signoff-5``, design of fd2648f)
------------------------------------------------------------------

=========================== ============= =============
Figure                      signoff-5     signoff-9
=========================== ============= =============
setup slack, SS             +23.7 ps      +33.0 ps
hold slack, FF              +11.6 ps      +11.3 ps
cells at synthesis          63,753        62,987
cell area                   13,050.2 um2  13,124.1 um2
timed endpoints             77,340        77,904
wire length                 640,051 um    627,708 um
power, sustained workload   115.3 mW      114.9 mW
grant and completion rate   0.9988        0.9988
grant latency               7 cycles      7 cycles
=========================== ============= =============

The record of the base in ``runs/signoff.csv`` is now that of this run. The
change revisions' rows are still those of fd2648f.

The project's checks after the run
----------------------------------

The layout picture, the hand-off views of the base, the clock report, the
closure paths on this run's parasitics and the project's final checks
passed, and each check's bad input was refused. The floorplan's
utilization, 47.82% against 46%, is the listed miss of
``signoff/pending``; placed utilization is 58.59%. With this run's
parasitics at SS the shared-credit loop keeps +104.3 ps and the arbiter's
deficit loop +92.5 ps, both above the 60 ps reserve.

Not run: a release run (``--release``) of the base, and any whole run of
the change revisions.
