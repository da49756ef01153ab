signoff-12: whole run of change 2 on the base of held-pool-1 with --record
==========================================================================

``make signoff LEVELS=eco2 SIGNOFF_FLAGS="--record -j 4" THREADS=4`` ran in
the work tree from 00:34 to 03:38, 3 hours 4 minutes, beside the whole run
of change 1 (``signoff-11``), on change 2 laid by ``flow/eco2.py`` on
change 1's revision (``eco-8``: 145 added, none moved). ``-j 4`` kept its
first minutes within the machine's memory beside the other run's audit:
the machine used up to 36 GB. A first start at 00:18 with every core had
been stopped 6 minutes in, when the machine ran out of memory and its
sign-off process was killed. The audit's two timing sessions were held by
hand to a core each at a raised priority 25 minutes in (``taskset -cp``,
``renice -n -15``).

::

    PASS  bench        16 of 16 items passed, 1343 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  frozen       5 of 5 items passed, 232 s
    PASS  slack        42 of 42 items passed, 906 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 1456 s
    PASS  drc          3 of 3 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3496 s
            note: survivor 93 (control): ...rtp_defer.sv:692: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): ...rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 10482 s
    PASS  sdc          23 of 23 items passed, 10488 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtp_top_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================== ==================== ====================
Figure                      record of fd2648f    signoff-12
=========================== ==================== ====================
cells added plus moved      144                  145
setup slack, SS             +22.4 ps             +28.0 ps
hold slack, SS / TT / FF    \-                   +32.6 / +21.6 /
                                                 +10.5 ps
hold slack, worst           +11.6 ps             +10.5 ps
cells at synthesis          \-                   63,217
cell area                   13,080.8 um2         13,259.4 um2
timed endpoints             77,340               77,912
wire length                 641,761 um           633,252 um
power, sustained workload   115.3 mW             115.1 mW
static IR drop, VDD / VSS   \-                   1.33% / 1.39%
grant and completion rate   0.9988               0.9988
mutants, control mutants    \-                   100%, 90% (18 of 20)
=========================== ==================== ====================

Change 2 now has its ``synth_cells`` row. The record of change 2 in
``runs/signoff.csv`` is now that of this run.

Both change revisions were built again during the runs: the first start of
this run had rebuilt change 1's synthesis through the fault below, and the
next start laid both changes again from it at 00:35, while
``signoff-11``'s audit held its files in memory. Every input file that
either run hashed at its start (26 each: RTL, design files, synthesized and
final netlists, DEF, GDS) has the same hash in the build folder after both
runs, and change 1 laid a third time at 03:40 gave the same netlist and
DEF byte for byte.

The project's checks after the run
----------------------------------

The layout picture, the hand-off views, the clock report, the closure
paths on this run's parasitics, the floorplan check on the final layout,
the scan shift through all 16 chains, the four-state reset check and the
placed figures passed, and each check's bad input was refused. The
floorplan's utilization, 48.10% against 46%, is the listed miss of
``signoff/pending``. With this run's parasitics at SS the shared-credit
loop keeps +69.6 ps and the arbiter's deficit loop +92.4 ps.

The last part of the level, the change scripts' bad cases (``make -f
flow/eco.mk eco-fails``), failed to run, as in ``signoff-7``::

    make[4]: *** No rule to make target 'build/eco2/src/rtl/rtp_pkg.sv', needed by '/work/main/build/eco1/rtp_top/1_synth.v'.  Stop.

so ``make signoff`` ended in failure after SIGNOFF PASS. The level's
``RTL_DIR`` reached the sub-make through the environment: make puts a
variable set on its command line there as well as in ``MAKEFLAGS``, and
the mend of f79101d cleared only ``MAKEFLAGS``. The Makefile now also
clears the level's variables from the environment of that sub-make
(dac355c). The bad cases were then run alone, with the level's variables
set in the environment as make sets them, and both were refused as they
must be, in 16 minutes: change 1's netlist against the RTL of both changes
got no proof, and change 2's edit against a synthesis without change 2
differed at 40 sinks.

Not run: a release run (``--release``) of change 2.
