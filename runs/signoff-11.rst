signoff-11: whole run of change 1 on the base of held-pool-1 with --record
==========================================================================

``make signoff LEVELS=eco1 SIGNOFF_FLAGS=--record THREADS=4`` ran in the
work tree from 00:01 to 02:54, 2 hours 53 minutes, on change 1 laid by
``flow/eco1.py`` on the base of 406c534 (``eco-8``: 283 added, 9 moved).
The audit of the port constraints started 7 minutes in. Its two
single-threaded timing sessions were held by hand to a core each at a
raised priority 17 minutes in (``taskset -cp``, ``renice -n -15``), and
every later job of the machine was kept off those cores. The whole run of
change 2 (``signoff-12``) ran beside it from 00:34 with ``-j 4``, and the
trial ``eco-9`` from 01:14. A first start of change 2 beside it with every
core, at 00:18, was stopped by the machine's memory limit 6 minutes in
(its sign-off process was killed); this run went on unharmed.

::

    PASS  bench        16 of 16 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  frozen       6 of 6 items passed, 354 s
    PASS  slack        42 of 42 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 831 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1006 s
            note: survivor 93 (control): ...rtp_defer.sv:692: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): ...rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 10063 s
    PASS  sdc          23 of 23 items passed, 10064 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtp_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The draw's control mutants are now caught 18 of 20 (90%): mutant 92, which
``signoff-10`` left, is caught by the case of d52f1d6. The notes are those
of ``signoff-10``.

=========================== ==================== ====================
Figure                      record of fd2648f    signoff-11
=========================== ==================== ====================
cells added plus moved      262                  292
setup slack, SS             +22.4 ps             +28.0 ps
hold slack, SS / TT / FF    \-                   +32.6 / +21.6 /
                                                 +10.5 ps
hold slack, worst           +11.6 ps             +10.5 ps
cells at synthesis          63,901               62,981
cell area                   13,062.8 um2         13,241.3 um2
timed endpoints             77,340               77,912
wire length                 641,570 um           632,895 um
power, sustained workload   115.3 mW             115.1 mW
static IR drop, VDD / VSS   \-                   1.33% / 1.39%
grant and completion rate   0.9988               0.9988
=========================== ==================== ====================

The cells at synthesis are those of the patched RTL's synthesis, which
the change's proof takes as its reference. The record of change 1 in
``runs/signoff.csv`` is now that of this run.

The project's checks after the run
----------------------------------

The layout picture, the clock report, the closure paths on this run's
parasitics, the floorplan check on the final layout, the scan shift
through all 16 chains, the four-state reset check and the placed figures
passed, and each check's bad input was refused. The floorplan's
utilization, 48.10% against 46%, is the listed miss of ``signoff/pending``;
placed utilization is 59.00%, SLVT 8.63% of 78,668 cells. With this run's
parasitics at SS the shared-credit loop keeps +69.5 ps and the arbiter's
deficit loop +87.6 ps.

Not run: a release run (``--release``) of change 1.
