mutants-8: replay mutants on the bank-miss replay
=================================================

``make replay-mutants REPLAY_MUTANT_JOBS=4`` ran the 71 mutations of the
replay and hold logic through all 12 runs of the testbench, first at commit
79a6c07 (six jobs) and again at commit 4211990 (four jobs, held to four
cores with ``taskset``)::

    replay_mutants: unmutated copy passes every run (13 s)
    replay_mutants: 69 caught, 2 survived, 0 equivalent with a reason, 71 in all (627 s)
    FAIL replay_mutants: 2 mutants survived without a reason

79a6c07 replays a held head at once after a miss on its tag bank or its
order. Of the three mutants of that rule, ``pools_bank_miss_as_tag`` and
``pools_bank_miss_as_both`` make the head wait on the tag pool, which
``credit_holder_on_bank`` catches. The run at 79a6c07 left two more
survivors beside ``miss_hold_two`` and ``strict_after_three``::

    replay_mutants: 67 caught, 4 survived, 0 equivalent with a reason, 71 in all (385 s)

=============================== ===================================================
Mutant                          Why it survived at 79a6c07, and the case added
=============================== ===================================================
``pools_bank_miss_as_credit``   after its bank miss the head waits on the credit
                                pool, which every earlier case covered. The held
                                head on a shared tag and its bank (609cbbf) keeps
                                its part at 64 with 32 shared credits free
``held_head_no_wake_now``       the base's only case of a configuration wake of a
                                held head also covered its pool. The bucket write
                                to a held head (fa27433) reads the part that the
                                woken head's replays keep at all times
=============================== ===================================================

The two cases fail on their mutants::

    ERROR cycle 45951: held func 168 not granted within 100 cycles of the last write-back of bank 0, with a shared tag and 32 shared credits free, below its held part of 64
    ERROR cycle 48943: func 121 drew one shared credit beside func 239, leaving 61 free, below the held part of 64 that a bucket write should have made permanent by waking the holder

``miss_hold_two`` and ``strict_after_three`` survive as before
(``mutants-7``): they change only the step at which a head holds or its
part is kept, which the ports do not show. ``make replay-mutants`` fails
while they survive.

Not run
-------

Sign-off's own mutant draw ran in the whole runs ``signoff-13`` to
``signoff-15``.
