eco-3: the timing checks that eco-2 left out, on both change revisions
=======================================================================

Run ``eco-2`` judged the change revisions without the checks that wait on
sign-off's audit of the port constraints. This run gave them those checks
on their own in the working tree: ``signoff run
signoff/rtp_top_eco1.toml --only clocks,sdc,constrained,exceptions`` and
the same for ``rtp_top_eco2.toml``, side by side, each with its own output
folder. The build folder had been emptied, so ``make revision-eco2`` first
rebuilt the base, change 1 and change 2 from the files of commit 4547711.
The commits up to a0ccfc2 that came in while the checks ran add the hold
trials and records, from which no revision is built. Change
1's final DEF is byte for byte the one of ``eco-2``. The change scripts
again reported 154 and 143 cells added and no cell moved, both edits were
proved at every sink behind them, and the equivalence checker proved
change 2's final netlist equal to its RTL in 52 s. Change 1's final
netlist is a prerequisite of change 2 only, so its own equivalence run was
not repeated::

    rtp_top_eco1
    PASS  exceptions   3 of 3 items passed, 13189 s
    PASS  constrained  19 of 19 items passed, 13189 s
    PASS  clocks       16 of 16 items passed, 13189 s
    PASS  sdc          23 of 23 items passed, 13190 s
    rtp_top_eco2
    PASS  exceptions   3 of 3 items passed, 13517 s
    PASS  constrained  19 of 19 items passed, 13517 s
    PASS  clocks       16 of 16 items passed, 13517 s
    PASS  sdc          23 of 23 items passed, 13519 s

Neither change touches the clock tree, the ports or the constraints, and
the figures of the three revisions agree to a tenth of a picosecond:

=============================== ============ ============ ============
Figure                          Base,        Change 1     Change 2
                                signoff-4
=============================== ============ ============ ============
Mean ``clk`` arrival, SS        299.3 ps     299.3 ps     299.3 ps
Register clock skew, SS         26.8 ps      26.8 ps      26.8 ps
Port registers from the mean    7.7 ps       7.7 ps       7.7 ps
Register clock-pin slew, TT     32.1 ps      32.1 ps      32.1 ps
Timed endpoints                 75,688       75,688       75,688
Exceptions, endpoints excepted  12, 92       12, 92       12, 92
=============================== ============ ============ ============

With ``eco-2``, every check of change 2 has now run on its layout but
coverage and mutants, which need every run of the bench to pass, and the
gate-level, power, IR, goal and record checks fail or stop on the workload
run of design review E15. Change 1 has in addition not had the rtl check
or any of those five. None of this is signed off, because only a whole
release run signs off.
