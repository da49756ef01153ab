record-2: the port-constraint audit of the three revisions, recorded
====================================================================

``runs/signoff.csv`` held the audit figures of ``signoff-2`` for the base
and none for the change revisions (``record-1``). On a new machine the
three layouts were built again from commit 314f218 (``make gds``, ``make
revision-eco1`` and ``make revision-eco2``, four threads). Base to GDS took
1 minute 33 seconds, and both changes with their proofs 1 minute
44 seconds. The change scripts' counts equal those of ``eco-5``: change 1
added 249 cells (246 by the edit, 3 by repair), removed 141, resized 179,
moved 13 and rerouted 710 nets, and both revisions were proved equal to
their RTL.

Three sign-off runs with ``--record`` then ran side by side in the working
tree, the second 11 minutes after the first and the third 21 minutes after
the second, so that their first timing phases did not meet::

    signoff run signoff/rtp_top.toml --record --only clocks,sdc,constrained,exceptions --out build/signoff/rtp_top
    signoff run signoff/rtp_top_eco1.toml --record --out build/signoff/rtp_top_eco1
    signoff run signoff/rtp_top_eco2.toml --record --only clocks,sdc,constrained,exceptions --out build/signoff/rtp_top_eco2

Change 1's run was whole, so that every check that no run had made on the
new layouts (crossings, rtl, structure, corners, parasitics, mutants,
coverage) was seen before a release. Its verdict::

    PASS  clocks       16 of 16 items passed, 6207 s
    PASS  sdc          23 of 23 items passed, 6208 s
    PASS  constrained  19 of 19 items passed, 6207 s
    PASS  exceptions   3 of 3 items passed, 6206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       37 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtp_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It is not a release: ``--record`` writes the figures instead of comparing
them. The base's and change 2's runs passed all four checks (6,039 s and
5,996 s) and wrote 4 figures each.

=================================== ============ ============ ============
Figure                              Base         Change 1     Change 2
=================================== ============ ============ ============
timed endpoints                     77,340       77,340       77,340
exceptions                          12           12           12
excepted endpoints                  92           92           92
largest max delay                   1 ns         1 ns         1 ns
mean ``clk`` arrival, SS            335.6 ps     335.6 ps     335.6 ps
mean ``clk`` arrival, TT / FF       243.0 /      243.0 /      243.0 /
                                    190.1 ps     190.2 ps     190.2 ps
``clk`` skew, SS                    30.6 ps      30.8 ps      30.8 ps
port registers from the mean, SS    5.7 ps       5.7 ps       5.7 ps
register clock slew, TT             29.9 ps      29.9 ps      29.9 ps
=================================== ============ ============ ============

The base's timed endpoints moved from ``signoff-2``'s 75,688 to 77,340,
2.2%, beyond the record check's 2%, so a release against the old row
would have failed. Change 1's run also recorded ``synth_cells`` (63,901,
the patched RTL's synthesis) and the figures of its fast checks, which
equal those of ``record-1``.

Memory and cores
----------------

Used memory was sampled every 30 seconds. Each audit holds two
single-threaded timing sessions of 2.5 GB (functional and shift mode) for
about 100 minutes, and its run's own process stays near 1 GB. The whole
run of change 1 needed up to 33 GB in its first six minutes, while every
mode and corner was timed at once beside the bench and netlist builds, and
about 15 GB after that (its own process 9.4 GB). With the base's audit
beside it the machine peaked at 39.3 GB, with the load at 17.6 on 15
cores; change 2's audit started after that peak. A whole run
therefore can't start beside another whole run on this machine: 33 GB
at its start beside 15 GB leaves nothing of the 47 GB.

Findings
--------

- Sign-off's control mutants on change 1's RTL: 17 of 20 caught (bar 70%),
  all mutants 30 of 30. The survivors are 92 and 103, as on the base in
  ``mutants-6``, and 97, which ties the speculative slot's free term
  ``rp_launch && launch_spec`` to 0 in ``rtp_defer``. The base's draw
  caught 97. No test was added for it; it stands in the README's list.
- Coverage of change 1's RTL: 99.4% of lines, 99.1% of branches.
- rtl on change 1: 51 of 56,490 compare points rest on 20,000 random
  cycles (64 runs, no difference).

Not run
-------

None of these runs is a release. The base's and change 2's fast checks
were not run again here (``record-1`` holds them).
