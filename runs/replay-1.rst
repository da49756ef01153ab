replay-1: trials of the replay and hold rules for design review E15
=====================================================================

The frozen RTL fell to about one grant in eight cycles under overload with
a slow host, because lists waiting on the shared pool were woken and
replayed one at a time behind a hold (design review E15). The base's new
rules were chosen from the trials below, each an edit of the base RTL run
on a scratch copy of the testbench. The scratch bench drove the phases of
``test=slowhost`` (4 KB reads with the host at 24, 32, 64 and 200 cycles,
256-byte reads at 2,000) with windows of whole round trips, 3,000 to 9,000
cycles long, but with a fixed warm-up instead of the run's settling test,
and a credit-bound mix of its own (seven ports of 4 KB reads at weight
16,384 or four at 65,535 beside 256-byte reads). Its figures are therefore
within about 0.5% of the run's, not equal to them. None of the trial edits
is in the repository except the last, and the scratch bench is not kept.

The trials, each a ratio of the measured rate to the bound of its phase:

==================================== ======= ======= ======= ======== ==========
Rules                                32      64      200     256 B    Credit mix
==================================== ======= ======= ======= ======== ==========
frozen RTL (run ``slowhost``)        0.131   0.264   0.816   1.000    not run
speculative replays, hold kept at    0.999   0.985   0.971   1.000    0.977
all times while held, 4 misses
hold kept only while the held        0.999   0.988   0.980   1.000    0.979
replay is in flight
as above, a held head after one      0.999   0.988   0.989   1.000    0.967
miss with part of its need free
as above, a new request brings its   1.000   0.984   1.000   0.988    0.967
list's head into its slot (join)
as above, a head woken at once       1.000   0.998   1.000   0.995    0.970
alone in its list replayed alone
as above, without the join read      1.000   0.993   0.999   0.996    0.975
==================================== ======= ======= ======= ======== ==========

A hold kept at all times costs one read for as long as some head holds,
which at 200 cycles is nearly always: 31 reads in flight give 0.971 of the
32 reads' bound. Keeping the part only while the held replay is in flight
removes that. The largest gain came from replaying heads woken at once
alone in their list, because those heads had waited on the stream, which
the scanner could not start while another stream ran. The join read gained
under 0.3% at 64 cycles for about 2,500 cells (65,630 cells flat against
62,866 without it), so it was dropped.

The credit-bound mixes stay near 0.97 in every trial. In them the pool
often holds 64 to 79 credits free while a 256-byte read takes the decision
of that edge, and a 4 KB read at a later edge finds fewer than 64. One
decision a cycle, in arrival order, can't fit the lengths to the credits
free. The committed run's mix is bound by one grant a cycle instead (four
ports of each length at equal weights) and is met.

Later findings changed the chosen rules without changing these rates by
more than the scratch bench's precision: one hold for both pools taken by
a pointer over the slots (E17 to E19), 3 misses instead of 7, and replays
only while the pool is live (E20). On the committed RTL, ``test=slowhost``
gives, with Poppy:

=============== ========= ========= ========= ========= ============
Revision        4k_24     4k_32     4k_64     4k_200    256_2000
=============== ========= ========= ========= ========= ============
base            0.9972    0.8421    0.4571    0.1553    0.2552
change 1        0.8974    0.7105    0.3857    0.1311    0.2228
change 2        0.8974    0.7105    0.3857    0.1311    0.2228
=============== ========= ========= ========= ========= ============

Each is at least 0.997 of its bound, and the mix gives 7.504 credits a
cycle against 7.529 on all three. The cell area at the floorplan was also
measured for the trials, since the outline is locked: 47.7% of the core
with the rules as built, 47.5% with one-bit miss counts (which lowered the
64-cycle rate to 0.983 of its bound), and 48.5% with the join read.
