held-pool-2: a held head left waiting after a miss on its tag bank
==================================================================

The hold of ``held-pool-1`` makes its head wait on the pool of its last
miss, and on both pools after a miss on its tag bank or its order. A probe
of the replay mutants found that the second rule leaves a wait of the kind
that ``held-pool-1`` removed: a head held on shared credits whose tag is
one of its function's reserved tags misses once on its tag bank, and then
waits for a shared tag to come back, with its part free and its bank open.
A tag-bank miss means that the head passed on both pools, and the
specification's Wake conditions wake such a head at once.

Test
----

``credit_holder_on_bank``, a case at the end of the ``shared`` run, holds
every tag but func 158's one reserved tag on shared credits, lets func
158's 4 KB read take the hold on credits, then writes back the free tag's
bank at every edge for 381 cycles while single credits come back, so that
the held head misses on its bank. When the writes stop, 66 shared credits
are free (323 under change 1) and the head must be granted within 100
cycles. On the RTL of 54ff5e3 it fails in every revision, and nothing else
fails::

    ERROR cycle 43295: held func 158 not granted within 100 cycles of the last write-back of its tag's bank, with 66 shared credits and no shared tag free

Fix, tried
----------

After a miss on its tag bank or its order the held head goes again at
once (``pools_of`` gives no pool for a wake at once). The case then passes
11 cycles after the last write-back in every revision, and all 12 bench
runs of each revision pass, every log but the shared run's identical to
those of 54ff5e3 (worst 4 KB wait of the mixed slow-host phase 142
cycles). The base was laid out from it and both change orders laid on it
with the scripts of 54ff5e3, and with form C of ``eco-7``
(``runs/eco-7-decision.patch``) for change 1:

=================================== ============== ==============
Figure (flow timing, SS)            54ff5e3        with the fix
=================================== ============== ==============
synthesis, base                     63,872 cells   63,548 cells
routed setup / hold FF, base        +19.3 / +10.6  +25.0 / +12.9
change 1, form A: edit, buffers     248, 35        294, 23
change 1, form A: added, moved      283, 9 (292)   317, 26 (343)
change 1, form A: routed setup      +14.1 ps       +1.4 ps
change 1, form C: added, moved      \-             344, 66 (410)
change 1, form C: routed setup      \-             -3.4 ps
change 2: added, moved              145, 0         154, 0
equivalence, both changes           passes         passes
=================================== ============== ==============

The new synthesis of the start moves change 1 over the limit of 300 in
both forms: form A copies 228 cells of the credit decision over the
start's nets, where it copied 191 on the base of 406c534. The fix is
therefore not taken, and the wait stays open. The RTL, specification,
testbench, patch and replay-mutant edits were kept as
``runs/held-pool-2.patch``, applying at commit 54ff5e3. Change 1 needed a
form whose size does not follow the synthesis of the start before this
fix could land. The fix was taken in commit 79a6c07 with the kept nets of
``eco-9`` (``held-pool-3``), and the patch file was removed then.

Not done
--------

``make replay-mutants`` and sign-off were not run on the fix.
