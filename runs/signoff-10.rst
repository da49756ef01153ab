signoff-10: whole run of the base of held-pool-1 with --record
==============================================================

``make signoff LEVELS=base SIGNOFF_FLAGS=--record THREADS=4`` ran in the
work tree from 19:38 to 22:30, 2 hours 52 minutes, on the base laid out
from the RTL of 406c534 (``held-pool-1``). The audit of the port
constraints started 9 minutes in. Its two single-threaded timing sessions
were held by hand to a core each 36 minutes in (``taskset -cp``) and given
a raised priority 1 hour 49 minutes in (``renice -n -15``), because the
partial runs of ``eco-8`` and bench runs shared the machine. The audit
took about 2 hours 40 minutes, against 3 hours 50 minutes in
``signoff-9``. The machine
used up to 30 GB in the first 10 minutes, and up to 47 GB once with two
other runs beside the audit.

::

    PASS  bench        16 of 16 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  slack        42 of 42 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 915 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1004 s
            note: survivor 92 (control): rtl/rtp_defer.sv:771: '!token_pools[POOL_CREDIT]' stuck at 1 ...
            note: survivor 93 (control): rtl/rtp_defer.sv:692: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): rtl/rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 10096 s
    PASS  sdc          23 of 23 items passed, 10098 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rtp_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes are those of ``signoff-9``: DRC on 65 of 325 windows, LVS
traced through metal only, the rtl check resting 42 of 56,919 compare
points on random cycles, the SRAM's typical-only timing view, and power
and IR drop as estimates.

Survivor 92 is new with the hold's pools. A case that catches it was added
to the shared run after this run started (d52f1d6): beside a head held on
shared credits that the pool does not cover, other functions are granted
0.9985 reads a cycle, and 0.874 on the mutant.

Figures against the last record (``signoff-9``, design of 2b5a6de)
------------------------------------------------------------------

=========================== ============= =============
Figure                      signoff-9     signoff-10
=========================== ============= =============
setup slack, SS             +33.0 ps      +33.0 ps
hold slack, SS / TT / FF    +37.6 / +24.5 +32.6 / +21.6
                            / +11.3 ps    / +10.5 ps
cells at synthesis          62,987        63,860
cell area                   13,124.1 um2  13,227.3 um2
timed endpoints             77,904        77,912
wire length                 627,708 um    631,017 um
power, sustained workload   114.9 mW      115.1 mW
static IR drop, VDD / VSS   \-            1.33% / 1.39%
grant and completion rate   0.9988        0.9988
grant latency               7 cycles      7 cycles
=========================== ============= =============

The record of the base in ``runs/signoff.csv`` is now that of this run. The
change revisions' rows are still those of fd2648f.

The project's checks after the run
----------------------------------

The layout picture, the hand-off views of the base, the clock report, the
closure paths on this run's parasitics, the floorplan check, the scan shift
through all 16 chains, the four-state reset check and the placed figures
passed, and each check's bad input was refused. The floorplan's
utilization, 48.10% against 46%, is the listed miss of ``signoff/pending``;
placed utilization is 58.95%, SLVT 8.34% of logic cells. With this run's
parasitics at SS the shared-credit loop keeps +102.5 ps and the arbiter's
deficit loop +87.6 ps, both above the 60 ps reserve.

Not run: a release run (``--release``) of the base, and any whole run of
the change revisions.
