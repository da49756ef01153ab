mutants-3: directed tests for slot 19, slot 95 and the divider at reset
=======================================================================

The bench gained three directed cases, each checked at the ports:

- ``borrow``: a borrowing head waits in slot 3 of port 1 (slot 19), short
  of about 500 bytes, with the pool cap at 0. After the cap is raised to
  1 KB it must be granted within 48 ticks, far ahead of its own wake tick.
- ``reset_core``: a first core reset is asserted while 48 heads fail one a
  cycle, so that every stage of the wake-tick divider holds a record, and
  nothing may be deferred once their wake ticks have passed.
- ``config``: a head waits in slot 15 of port 5 (slot 95) while another
  function's bucket is rewritten four times and seven ports stream. Each
  write may cost only its five admission slots and the failed replay of
  the head that it wakes.

The second reset of ``reset_core`` is now asserted in a cycle with a grant
on ``gnt_valid``. Without this, the changed run timing let control mutant 8
(``gnt_valid`` not closed by the reset) survive one trial run. Nothing under
``rtl/`` changed, nor the draw. sign-off's bench, mutant and coverage checks
then ran on the files of this commit::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 140 s

=================== =========== ===========
Figure              mutants-2   mutants-3
=================== =========== ===========
All mutants         26 of 30    28 of 30
Control mutants     18 of 20    19 of 20
Lines covered       98.8%       98.8%
Branches covered    98.0%       98.0%
Bench time          29.9 s      29.8 s
=================== =========== ===========

With mutant 24, slot 19 records a borrow amount 1 KB too large, so the pool
does not wake the head within 48 ticks. With mutant 25, stage 3 of the
divider keeps its record through the reset, and later replays an empty
slot as a grant (function 0, length 0, address 0) that matches no request.
With mutant 108, every configuration wake also wakes slot 95, and four
bucket writes cost 28 admission slots instead of 24.

Three survivors remain, none of them with a test:

- Survivor 26 is equivalent at the ports. It can set list link 124 only
  while ``rst_q`` is high. ``is_tail`` needs an outcome, and admission
  clears its outcome registers with its own ``rst_q`` at the same edge as
  the deferred store. The reset synchronizer holds ``rst_q`` high for at
  least two cycles, so in the second cycle the link loads 0. Outside reset
  both expressions are equal.
- Survivor 99 is equivalent at the ports. It adds a read of the release
  counts for a completion whose tag is not outstanding. That data reaches
  only the count of the same completion, which goes to no write, no
  forwarding and no return, because ``p3_ok`` is low.
- Survivor 6 moves only the tick phase after a reset of the time-reference
  domain, and keeps the tick period, the tick count and every rate. The
  interface specification fixes no tick phase after either reset. The
  ports show it only as the cycle at which a refill first covers a
  request, which also depends on crossing and wake latencies that the
  specification leaves open.

Gate-level simulation of the new cases was not run in this record. The
next whole sign-off run's gatesim check runs them on both netlists.
