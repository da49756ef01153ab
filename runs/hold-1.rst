hold-1: trials of the shared-pool hold on change 1
==================================================

``make -f tools/e15.mk`` ran at commit 00b7081. It copied change 1 alone
and each of the four trials of ``eco/e15`` on top of it, and ran all 12
runs of the testbench on every copy in the four-state simulator, default
seed. Nothing was synthesized or laid out::

    trial        runs passed  slow-host rate  asked   failing runs
    change1      11 of 12     0.1243          0.8820  workload
    beside       11 of 12     0.8600          0.8820  workload
    equal        11 of 12     0.8773          0.8820  workload
    first-turn   11 of 12     0.8630          0.8820  workload
    overlap      11 of 12     0.8707          0.8820  workload

The workload run asks for 98% of the 27 / 30 grants a cycle that the
floor's 27 reads in flight allow when the host answers after 24 cycles.
Every trial fails it, and every other run passes on every copy.

Cause
-----

In the slow-host phase the shared pool reaches the floor, and a request
that finds it short is deferred. At its turn of the shared round robin the
list takes the hold, and until its replay is decided, about seven cycles,
every shared draw of another function fails and is deferred as well, even
with most of the pool free. New lists then form as fast as the replay
streamer serves them, one list at a time and about eight cycles a list, so
the rate falls to that of the streamer. A trace of change 1's run, made
with monitors that are not kept in the repository, counted 367 replays
among the 372 grants of the measured 3,000 cycles, and 1,536 credits free
at the least.

Trials
------

``beside`` ends the collapse. Another function's draw passes a hold when
it leaves the held part above the floor, so the held list still gathers
its credits and is not starved. At the floor the held part then stands
unused for the replay's latency, and draws that would fit in it fail, so
the rate stays at 0.860. ``equal`` also passes a draw of at least the held
part. It gains 0.017 but gives up the bound on waiting: a held read can
lose every release to new reads of its own size, so it was not taken
further. ``first-turn`` wakes a covered head without a hold, and takes the
hold only for a head that is not covered or that failed as a replay, with
the flag in the record's spare bit. Each head then has at most one replay
without a hold. ``overlap`` adds to it a wake of the next list while a
stream waits for the outcome of its only entry in flight. The outcome then
wakes any entry that joined behind it. It gives the best rate of the
trials that keep the bound, 0.871.

None reaches 0.882. At the floor about one decision in ten must fail,
because the ports offer a request every cycle and the pool admits 0.9.
Each failure costs a second decision at its replay, the holds that keep a
large read from starving make more failures, and the streamer serves the
lists one at a time. Closing the last 1% needs deferred requests that cost
no extra decision, or a streamer that serves several lists at once. Both
change the base's deferred store and its hold rules, which are outside the
change orders, and the trials already touch the base's hold and streamer
rules. None was put into a change.

Unchecked
---------

- No trial was synthesized, timed or counted in cells.
- The loss of the bound in ``equal`` was reasoned, not shown by a test.
- ``overlap`` rests on the 11 other runs. A first form of it, which woke
  the next list with more than one entry of the stream in flight, granted
  entries twice and broke order in eight of the 12 runs.
- ``tools/bench_runs.sh`` stopped with an error on a copy whose RTL did not
  compile, and ``scripts/trial_table.py`` refused a workload log without its
  slow-host line.
