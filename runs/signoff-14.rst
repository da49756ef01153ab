signoff-14: whole run of change 1 on the base of held-pool-3 with --record
=========================================================================

``make signoff LEVELS=eco1 SIGNOFF_FLAGS="--record -j 4" THREADS=4`` ran in
the work tree at commit 4211990 from 06:05 to 07:55, 1 hour 50 minutes,
beside the base's whole run (``signoff-13``), on change 1 laid on the base
of ``held-pool-3`` (200 cells: 191 added, 9 moved). Its port audit started
22 minutes in and was held to two cores at a raised priority. ``-j 4``
keeps the two runs within the machine's memory.

::

    PASS  frozen       6 of 6 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 544 s
    PASS  equiv        6 of 6 items passed, 645 s
    PASS  slack        42 of 42 items passed, 1172 s
    PASS  bench        16 of 16 items passed, 1206 s
    PASS  rtl          7 of 7 items passed, 1461 s
    PASS  ir           2 of 2 items passed, 2879 s
    PASS  drc          3 of 3 items passed, 3944 s
    PASS  mutants      2 of 2 items passed, 4472 s
            note: survivor 93 (control): .../rtl/rtp_defer.sv:693: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): .../rtl/rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 6342 s
    PASS  sdc          23 of 23 items passed, 6344 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rtp_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` finds no change of pins, pin order, outline, clock tree or
placement beyond the 121 removed and 9 moved cells that its configuration
lists.

Figures against the last record (``signoff-11``, change 1 on the base of 406c534)
---------------------------------------------------------------------------------

=========================== ============= =============
Figure                      signoff-11    signoff-14
=========================== ============= =============
setup slack, SS             +28.0 ps      +30.5 ps
hold slack, SS / TT / FF    +32.6 / +21.6 +34.3 / +22.3
                            / +10.5 ps    / +12.2 ps
cells added plus moved      292           200
cells at synthesis          62,981        63,216
cell area                   13,241.3 um2  12,980.1 um2
wire length                 632,895 um    655,010 um
power, sustained workload   115.1 mW      114.8 mW
static IR drop, VDD / VSS   1.33% / 1.39% 1.33% / 1.39%
control mutants caught      18 of 20      18 of 20
=========================== ============= =============

The record of change 1 in ``runs/signoff.csv`` is now that of this run.

The project's checks after the run
----------------------------------

The layout picture, the clock report, the closure paths on this run's
parasitics, the floorplan check, the scan shift, the four-state reset check
and the placed figures passed, and each check's bad input was refused. The
clock report gives the base's arrivals within 0.1 ps. With this run's
parasitics at SS the shared-credit loop has +98.7 ps, so change 1 took
8.7 ps of its 60 ps reserve, and the arbiter's deficit loop keeps +91.4 ps.
