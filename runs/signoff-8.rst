signoff-8: whole run of the fixed base with --record, not finished
==================================================================

``make signoff-base SIGNOFF_FLAGS=--record THREADS=4`` ran in the work
tree at commit 2b5a6de (RTL of ``own-release-1``), with the base's layout
of that commit. It started at 07:32 and had not finished when the work of
the day landed, at about 12:15: the audit of the port constraints, two
single-threaded timing sessions of the func and shift modes, had passed
every port once and was on its second pass (in func mode at ``req0``). The
run took longer than the 1 hour 45 minutes of ``record-2``, because the
testbench's CI run and two change-order builds shared the machine in its
first hour. No verdict was given, ``runs/signoff.csv`` was not renewed,
and the project's own checks that follow the run did not start.

The 23 checks that had ended all passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  bench        16 of 16 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 984 s
    PASS  electrical   13 of 13 items passed, 1386 s
    PASS  slack        42 of 42 items passed, 1401 s
    PASS  corners      11 of 11 items passed, 1402 s
    PASS  power        4 of 4 items passed, 1967 s
    PASS  gatesim      24 of 24 items passed, 2050 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  mutants      2 of 2 items passed, 2246 s
    PASS  ir           2 of 2 items passed, 2311 s
    PASS  routing      5 of 5 items passed, 2339 s
    PASS  rtl          7 of 7 items passed, 2355 s

Structure, placement, grid, macros, crossings and parasitics passed as
well. Not ended: clocks, sdc, constrained, exceptions, goals and record.

Figures read from the run's reports (worst slack over every path group of
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, the bench logs and the
mutants check):

=============================== ============== ==============
Figure                          signoff-5      signoff-8
=============================== ============== ==============
Setup, func SS                  +23.7 ps       +33.0 ps
Hold, func SS / TT / FF         +33.5 / +21.2  +37.6 / +24.5
                                / +11.6 ps     / +11.3 ps
Setup, shift SS                 \-             +866.2 ps
Grant and completion rate       0.9988         0.9988
Latency                         7 cycles       7 cycles
Worst 4 KB wait, mixed phase    142 cycles     142 cycles
Mutant survivors (control)      92, 103        92, 103
=============================== ============== ==============

The rest of the figures that the record check compares (cell area,
power, IR drop, endpoints) are written only at the end of the run and were
not read.
