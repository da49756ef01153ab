mutants-5: mutants of the replay and hold logic
===============================================

``make replay-mutants`` ran 45 single mutations of the speculative replay,
the miss counts, the hold pointer, the held part and the draws beside a
hold (``rtp_defer`` and ``rtp_admit``, commit 2cc126e) through all 12 runs
of the testbench in the four-state simulator, 6 runs at a time, default
seed. The first run, with the testbench of commit f67d51d, caught 24. The
last, at commit 0b74fb3, caught 40::

    replay_mutants: unmutated copy passes every run (8 s)
    replay_mutants: 40 caught, 5 survived, 0 equivalent with a reason, 45 in all (346 s)
    FAIL replay_mutants: 5 mutants survived without a reason

Cause
-----

Before this run the testbench held the hold rules only by the liveness of
a few heads (E2, E9 and the large read behind small ones in ``shared``)
and by the slowhost rates. A hold keeps a part, and whether that part was
64 credits, the head's own shared part or none, whether a draw that leaves
exactly the part passes, whether the hold blocks its own head, and the
order in which holds pass round the slots showed at no port. The same went
for a head that misses on its tag bank, which keeps its record and is
replayed at once, and for a configuration write that meets a record on
its last stage before the slot.

Fix
---

Three runs gained small cases, 6,037 cycles in all (``shared`` 12,390 to
16,216, ``config`` 27,215 to 28,909, ``tags`` 9,002 to 9,519). The
``shared`` cases hold a head at pool levels that the bench sets, probe the
draws beside it, release its part, and free the shared tags one at a time
to waiters on the eight ports, which must take them in port order. One
more case streams one-credit draws while a head waiting on a tag takes the
hold. The ``tags`` run times a read that misses on its tag bank in eight
trials, and the ``config`` run moves a bucket write across a failing
head's record. The testbench guide describes each case.

====================================== ========================= ================================
Mutant                                 First run                 Last run
====================================== ========================= ================================
``spec_outcome_any_replay``            8 runs                    8 runs
``spec_busy_never_set``                8 runs                    8 runs
``token_ready_while_busy``             4 runs                    4 runs
``launch_spec_after_stream``           slowhost                  slowhost
``launch_spec_before_stream``          survived                  shared
``spec_turn_inverted``                 survived                  shared
``scan_shared_no_lone_head``           survived                  tags
``scan_shared_head_with_entries``      defer, order              defer, tags, order
``scan_live_while_busy``               5 runs                    5 runs
``scan_live_held_head``                survived                  survived
``spec_soft_no_order_miss``            survived                  tags
``spec_soft_no_tag_miss``              survived                  shared
``spec_soft_on_grant``                 7 runs                    8 runs
``miss_hold_two``                      survived                  survived
``miss_full_never``                    shared                    shared
``miss_count_wraps``                   shared                    shared
``miss_count_kept_by_new_record``      survived                  survived
``hold_ptr_stuck``                     shared                    shared
``hold_ptr_runs_during_hold``          survived                  shared
``hold_take_beside_outcome``           slowhost, reset           slowhost, reset
``strict_never``                       slowhost                  slowhost, shared
``strict_after_three``                 survived                  survived
``strict_after_one``                   survived                  survived
``blk_credit_strict_only``             survived                  shared
``blk_tag_off``                        shared                    shared
``amount_kept_at_largest``             survived                  shared
``amount_kept_after_tag_miss``         survived                  shared
``hold_ends_at_miss``                  survived                  shared
``held_head_not_first``                shared                    shared
``cfg_wake_misses_last_stage``         survived                  config
``cfg_wake_misses_divider``            config                    config
``no_wake_after_spec_grant``           4 runs                    5 runs
``drop_hit_on_miss``                   5 runs                    5 runs
``drop_hit_never``                     8 runs                    8 runs
``new_record_at_miss``                 4 runs                    4 runs
``spec_bit_lost_at_a0``                7 runs                    7 runs
``spec_bit_set_at_outcome``            8 runs                    8 runs
``credit_beside_no_part``              survived                  shared
``credit_beside_strict_compare``       survived                  shared
``credit_beside_no_credits_term``      shared                    shared
``credit_beside_credits_term_no_part`` survived                  shared
``tag_beside_last_tag``                shared                    shared
``tag_beside_two_tags``                survived                  shared
``credit_blocked_own_function``        survived                  shared
``tag_blocked_reserved_tag``           shared                    shared
====================================== ========================= ================================

Where a cell gives a count, the runs are among ``slowhost``, ``reset``,
``config``, ``defer``, ``borrow``, ``slowclk``, ``tags``, ``shared`` and
``order``, as the script's log lists them.

Survivors
---------

None of the five is equivalent at the ports, so none is listed with a
reason and the target still fails.

- ``miss_hold_two`` starves a head after two misses. The take then comes
  about one replay earlier, but the pointer's position at that time, which
  no port shows, moves it by up to 128 cycles.
- ``miss_count_kept_by_new_record`` lets a new record keep the slot's
  count. It shows only when the pointer meets the slot before the new
  head's third miss, which needs the same position.
- ``strict_after_one`` and ``strict_after_three`` change whether a draw
  passes at the single decision edge between two of the held head's
  replays. A trial that streamed one-credit draws beside such a hold found
  that edge empty on the base, so the count of runs of grants between the
  replays could not be checked, and the trial was dropped.
- ``scan_live_held_head`` lets the scanner wake the held head's list as a
  stream, which needs the held head out of flight for two cycles with a
  wake kind and a read behind it. Monitors on a copy of the mutant, not
  kept in the repository, saw the scanner meet the held head out of flight
  four times in the whole ``shared`` run, never with a wake kind, although
  that run writes the held head's bucket three times with a read behind it.

Sign-off's bench check then ran on commit 80618dc and measured 32.2 s of
RTL simulation (``rtl_simulation_s``) with the machine lightly loaded.
Each of the 12 runs passes on the base and on both change revisions.

Against the live-pool rule
--------------------------

Commits fa9afcd and eb4c307 launch a speculative replay of a shared-pool
wait only while its pool is live, and keep the held part after a tag miss.
The list was brought to that RTL at commit 68b38b7. ``held_head_not_first``
now edits the relaunch that carries the live test, and
``amount_kept_after_tag_miss``, which the RTL now matches, became
``amount_zeroed_after_tag_miss``. Fourteen mutants of the credit and tag
windows, the covered tests and the ``sc_free`` compares were added, 59 in
all.

No table could be taken. ``make replay-mutants`` first runs the unmutated
copy, and on the current RTL the ``shared`` run fails, because its hold
cases were written for heads that are replayed on a drained pool::

    ERROR replay_mutants: the unmutated copy fails shared, see .../unmutated/runs

The hold probes' head now gets one credit back after it fails, which keeps
its pool live while it misses its way to the hold, and those probes pass.
Two checks still fail on the base and on both change revisions:

- the shared tags freed one at a time reach the waiters of ports 5 2 3 4 6
  7 0 1 (7 2 3 4 5 6 0 1 with the changes), so the first tag goes to a
  waiter ahead of the pointer's holder;
- no one-credit read of func 40 is held back while func 47 takes the hold
  on a tag (longest wait 8 cycles).

The survivors of the earlier runs are therefore still open, and so are the
new mutants. A new case in ``shared`` (a 4 KB read on a drained pool beside
reads within their reservations) gives 0.9988 grants a cycle on the base,
and 0.7775 on both change revisions, whose live test compares the free
credits without the floor of 257.

============== ======== =========== ===========
Run            Base     Change 1    Change 2
============== ======== =========== ===========
``shared``     fails    fails       fails
other 11 runs  pass     pass        pass
============== ======== =========== ===========

Sign-off's bench check on commit 2d1e39f measured 40.6 s of RTL simulation
(``rtl_simulation_s``) on a loaded machine, above the 40 s target, and
failed on ``shared`` as above.

The run on the current rules
----------------------------

With the hold cases reworked for the live-pool rule (run ``hold-2``), the
unmutated copy passes and ``make replay-mutants`` ran all 59 mutants at
commit a4ef64c, five at a time (803 s)::

    replay_mutants: 48 caught, 11 survived, 0 equivalent with a reason, 59 in all (803 s)
    FAIL replay_mutants: 11 mutants survived without a reason

Every mutant of the live-pool rule but two is caught, most by ``shared``.
The survivors:

=================================== ==================================================
Mutant                              What it changes
=================================== ==================================================
``launch_spec_after_stream``        the stream always launches ahead of a speculative
                                    replay
``launch_spec_before_stream``       a speculative replay always launches ahead of the
                                    stream
``spec_turn_inverted``              the turn between the two is kept, not passed on
``miss_hold_two``                   a head is starved after two misses
``strict_after_three``              the held part is kept at all times after three
                                    held misses
``blk_credit_strict_only``          the held part is kept only once the hold is strict
``amount_kept_at_largest``          the held part stays 64 credits
``held_head_not_first``             the held head waits behind the scanner
``scan_stalls_when_uncovered``      the scanner waits on a head whose pool is not live
``token_covered_strict_compare``    the held head's pool counts as live only above its
                                    part
``credit_beside_strict_compare``    a draw beside a hold must leave more than the part
=================================== ==================================================

Six of them were caught against the rules of 2cc126e, where a head on a
drained pool was replayed without pause. Under the live-pool rule the
held head is replayed less often, so the cases that told the order of
replays, the part and the strict step apart now meet fewer replays. Each
survivor is an open miss, to be answered by a better test; none is argued
equivalent.
