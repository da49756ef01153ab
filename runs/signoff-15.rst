signoff-15: whole run of change 2 on the base of held-pool-3, and a broken scan chain
====================================================================================

``make signoff LEVELS=eco2 SIGNOFF_FLAGS=--record THREADS=4`` ran in the
work tree at commit 4211990 from 07:52 to 09:38, beside the end of change
1's run (``signoff-14``), on change 2 laid on change 1 of ``held-pool-3``
(146 cells added). A first start at 06:53 with ``-j 2``, to share the
machine with the two other whole runs, was stopped after an hour, because
its two audit sessions could not run side by side within two jobs.

Sign-off passed:

::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  frozen       5 of 5 items passed, 302 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  rtl          7 of 7 items passed, 876 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1025 s
            note: survivor 93 (control): .../rtl/rtp_defer.sv:693: u_admit.u_defer.scan_found stuck at 1 ...
            note: survivor 104 (control): .../rtl/rtp_cpl.sv:385: u_cpl.p1_ok stuck at 1 ...
    PASS  exceptions   3 of 3 items passed, 5191 s
    PASS  sdc          23 of 23 items passed, 5193 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rtp_top_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +30.3 ps, hold +34.3, +20.5 and +8.9 ps at SS, TT and FF,
power 114.8 mW and the static drop 1.33% and 1.39%. The run renewed
change 2's rows in ``runs/signoff.csv``, with 63,914 cells at synthesis.

The project's checks after the run
----------------------------------

The floorplan check and the scan shift on the final layout failed, and so
``make signoff`` failed::

    FAIL  scan_chains: 15 of 16 chains whole and on one clock {chain 7 forks or stops after 1042 flops}
    FAIL  scan_coverage: 17059 of 18275 scan flops in chains
    FAIL scan_shift: layout chain 7 forks or stops after 1042 flops, no reference order

A hold buffer of the base (``hold13046``) takes length bit 26 of port 4
from ``g_ingress[4].u_ingress.head_data[26]`` into the scan input of
``u_arbiter.deficit[4][7]``. ``flow/eco2.py`` counted the registers that a
load reaches by name, without the pin, so the buffer looked like a pin of
the port's charge, and its input was moved to the rounded length. The
functional proof holds ``scan_en`` low, and sign-off does not trace scan
chains, so both passed. Change 1's run (``signoff-14``) passed the same
checks.

With the mend of 811e438 (a register's scan pins count as sinks of their
own), change 2 moves 174 pins and adds the same 146 cells, its proof
passes, ``make check-final`` finds all 16 chains whole, and the scan shift
passes through every chain. The other project checks, the clock report
and the closure paths passed in this run. With its parasitics at SS the
deficit loop had +38.9 ps, from ``head_data[16]`` of port 1, and the
shared-credit loop +98.7 ps.

Not done
--------

This run signed off the revision before the mend, so the mended change 2
has no whole run yet. ``runs/signoff.csv`` keeps this run's rows for it.
