mutants-6: sign-off's function checks on the new replay and hold rules
=======================================================================

``signoff run signoff/rtp_top.toml --only design,bench,coverage,mutants``
ran at commit a4ef64c, the RTL of the replay and hold rules with the
testbench of ``hold-2``::

    PASS  design       14 of 14 items passed, 64 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 810 s

=============================== ============== ===============
Figure                          signoff-4      mutants-6
=============================== ============== ===============
Coverage, lines                 99.4%          99.4% (1,422 of 1,430)
Coverage, branches              99.0%          99.1% (535 of 540)
Mutants, all                    29 of 30       29 of 30
Mutants, control                19 of 20       17 of 20
RTL simulation                  \-             36.8 s
=============================== ============== ===============

The draw comes from each expression's text, so the new logic of the
deferred store moved part of it. The survivors:

========= ======= ===================================================================
Mutant    Draw    Change
========= ======= ===================================================================
27        all     ``rtp_defer.sv:822``: ``!token_active[TOKEN_SHARED]`` stuck at 1 in
                  the hold take, so a starved head could take a hold that another
                  head has
92        control ``rtp_defer.sv:663``: ``scan_found`` stuck at 1 as the condition of
                  the scanner's register load
100       control ``rtp_defer.sv:893``: ``look_head == 7'(s)`` inverted in slot 13's
                  configuration wake
103       control ``rtp_cpl.sv:385``: ``p1_ok`` stuck at 1 in the relcopy read enable,
                  argued equivalent at the ports in ``mutants-2``
========= ======= ===================================================================

The control score is two below that of the release before, which the
project holds as its floor. Mutants 27, 92 and 100 need better tests; until
then the shortfall is open. The coverage check's uncovered lines are all in
``rtp_cfg``, as before.

Tests for the survivors
-----------------------

Two cases were added: a configuration wake of a head in slot 13 of port 0
(``config``), which catches 100, and a starved head in the slot after a
holder's, which must leave the hold to the holder (``shared``), which
catches 27. Sign-off's mutant check at commit 958b1a9 then caught 30 of 30
(one replaced as proved equivalent) and 18 of 20 control mutants, with
``rtl_simulation_s`` of 36.2 s. Mutant 92 (``scan_found`` stuck at 1) makes
the scanner's pointer jump back to slot 0 after a cycle in which every
waiting head has a replay in flight. From any slot the round robin still
visits each waiting head once a round, so it only reorders replays within
a round, which the plan leaves open; no test was found for it. Mutant 103
stays as argued in ``mutants-2``. The control score is one below the
release before, and that shortfall stays open.
