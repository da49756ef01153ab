signoff-7: release run of the change-2 revision at the design of fd2648f
========================================================================

Change 2 followed change 1 (``signoff-6``) in the same ``make signoff
THREADS=4 LEVELS="eco1 eco2" SIGNOFF_FLAGS=--release``, in the clean clone
of commit f8b29f6 with the locked limits beside it. The revision was laid
on change 1's routed database, proved equal to its patched RTL, and its
hand-off views were written before the sign-off command ran. The command
took 117 minutes and failed one check::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  exceptions   3 of 3 items passed, 6994 s
    PASS  constrained  19 of 19 items passed, 6994 s
    PASS  clocks       16 of 16 items passed, 6994 s
    PASS  sdc          23 of 23 items passed, 6996 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       37 of 38 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells
    SIGNOFF FAIL rtp_top_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Change 2's rows came from the fast checks of ``record-1`` and the audit of
``record-2``, and neither run measured ``synth_cells``, which only a run
with the design check and synthesis writes. Change 1 has the figure from
its whole run in ``record-2``. Every recorded figure of change 2 was
measured again and equals its row. A release of change 2 needs a run with
``--record`` that writes ``synth_cells`` (62,674 in this run) first.

Figures
-------

=============================== ============== ==============
Figure                          last record    signoff-7
=============================== ============== ==============
Setup, func SS                  +22.4 ps       +22.4 ps
Hold, func SS / TT / FF         +11.6 ps (FF)  +33.5 / +21.2 / +11.6 ps
IR drop, VDD / VSS              \-             1.33% / 1.39%
Power at TT, workload           115.29 mW      115.29 mW
Cell area                       13,080.8 um2   13,080.8 um2
Wire length                     641,761 um     641,761 um
Synthesized cells               not recorded   62,674
Timed endpoints                 77,340         77,340
Cells added, removed            144, 0         144, 0
Cells resized, moved            \-             0, 0
Nets rerouted                   \-             293
Mutants, all / control          \-             30 / 17 (survivors 92, 97, 103)
DRC markers not judged          \-             52,154 in 16 rules
=============================== ============== ==============

The frozen check found no change to the pins, their order, the outline,
the clock tree or the placement of change 1's cells. Sign-off counts 293
rerouted nets where the change script counts 276.

After sign-off, ``make signoff`` ran the project's own scripts on the
final layout and netlist of change 2, as for change 1, and each passed and
refused its bad inputs: the floorplan check (18 passed, the utilization
row listed as a miss), the scan shift through all 16 chains, the
four-state check on the RTL and both netlists, and the placed figures
(58.43% placed, SLVT 5.98% of 78,203 cells). The last step, the change
scripts' bad cases (``eco-fails``), did not run::

    make[4]: *** No rule to make target 'build/eco2/src/rtl/rtp_pkg.sv', needed by '.../build/eco1/rtp_top/1_synth.v'.  Stop.
    signoff: eco2 FAILED, see above

The level's ``RTL_DIR`` reached the sub-make that rebuilds change 1's
synthesis in its own copy of the project. ``make signoff`` now starts that
step with an empty ``MAKEFLAGS`` (commit f79101d).

Not run or not judged: antenna (the kit has no antenna rules), rebuilt,
levels and faults. The run is not a release, because the record check
failed.

The design of fd2648f holds the duplicate grant of ``hazard-1``, found
while this run was going on. The releases of the three revisions are
therefore made again on the fixed design, and this run is kept as the
record of that design's sign-off.
