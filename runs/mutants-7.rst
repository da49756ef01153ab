mutants-7: replay mutants on the final RTL and testbench
========================================================

``make replay-mutants REPLAY_MUTANT_JOBS=3`` ran the 59 mutations of the
replay and hold logic (``rtp_defer`` and ``rtp_admit``, RTL of f0801bc)
through all 12 runs of the testbench at commit fd2648f::

    replay_mutants: unmutated copy passes every run (12 s)
    replay_mutants: 55 caught, 4 survived, 0 equivalent with a reason, 59 in all (803 s)
    FAIL replay_mutants: 4 mutants survived without a reason

``mutants-5`` ended at 48 of 59. The ``shared`` run has since gained two
cases (commit 952011e): a stream of one function's reads beside 21 heads
that are replayed speculatively and take the hold in turn, and draws
decided at the release edge beside a held part of 10. A run with the
testbench of 686b7db, before the draws at the release edge could repeat a
trial, caught 54 and left the four below and ``blk_credit_strict_only``.

Survivors
---------

==================================== ===============================================
Mutant                               What it changes
==================================== ===============================================
``miss_hold_two``                    a head holds after two misses, not three
``miss_count_kept_by_new_record``    a new record keeps the old miss count
``hold_take_beside_outcome``         a hold is taken in the cycle of the head's
                                     outcome
``strict_after_three``               the held part is kept only after three more
                                     misses
==================================== ===============================================

Each changes only the step at which a head holds or its part is kept.
At the ports that shows only as a few cycles' difference in which head is
granted when, and the bench can't place a release against a replay that it
does not see.

``blk_credit_strict_only`` counts as caught, but only because the draws at
the release edge met the holder first five times and exceeded the case's
four repeats. That is an effect of the mutant on the holder's timing, not
a check of its rule, so it is as weak as a survivor.

Not run
-------

Sign-off's own mutant check (the 30 plus 20 control mutants of its draw)
did not run on this testbench. ``mutants-6`` holds its last figures.
