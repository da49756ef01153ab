held-pool-3: the bank-miss replay laid out with the change orders
==================================================================

The fix of ``held-pool-2`` replays a held head at once after a miss on its
tag bank or its order (commit 79a6c07). Without more, the base synthesized
from it moved change 1 to 343 cells, over the limit of 300. Commit 8758af8
keeps the credit decision's operands and results as nets, the form that
``eco-9`` tried, and commit d02f786 pads the gates of eight inputs and
more at global placement. The base and both change orders were then laid
out again from a clean build at d02f786 (``make revision-base``,
``revision-eco1``, ``revision-eco2``, four threads each, one after the
other). A scratch build of the same files gave the same base DEF byte for
byte.

Failing case
------------

``credit_holder_on_bank`` (the ``shared`` run) on the RTL before 79a6c07
and the testbench after it::

    ERROR cycle 43295: held func 158 not granted within 100 cycles of the last write-back of its tag's bank, with 66 shared credits and no shared tag free
    BENCH FAIL

With 79a6c07 the whole ``shared`` run passes.

Global route of the base
------------------------

With the fix and the kept nets, the base's global route ended over
capacity on M2 in every try below. The route stage stops on any overflow.

==================================================== ======================
Try (scratch copy, base only)                        Overflow, tightest gcell
==================================================== ======================
placement density 0.58, as before                    2 tracks, 111%
placement density 0.56                               3 tracks after repair
route stage's layer adjustments given to the placer  1 track after repair
``-congestion_iterations 100`` (rounds still ended)  1 track after repair
M2 adjustment 0.42 in place of 0.45                  2 tracks, 111%
one free site beside gates of eight inputs or more   0, 100%
==================================================== ======================

The overfull gcell (127.7, 68.4 um) held sixteen OA332x1 of the deferred
store's record read multiplexers, each with nine pins on M1 and M2. The
padding, on the 36 masters of eight inputs or more, is kept in
``flow/global_place.tcl``. The global route then has no edge over
capacity before or after repair, and detailed routing leaves no violation
and no antenna.

Results
-------

Flow timing at SS and FF on the flow's own extraction. The loop figures
come from ``scripts/closure_paths.tcl`` at SS on that extraction for the
base and change 2, and from the change stage's own loop report for
change 1.

=================================== ============== ============== ==============
Figure                              Base           Change 1       Change 2
=================================== ============== ============== ==============
synthesis                           62,942 cells   \-             \-
copied decision                     \-             147 cells      \-
edit: added, removed                \-             188, 121       146, 0
after repair: added, moved          \-             191, 9 (200)   146, 0 (146)
resized by the change's repair      \-             116            0
setup at SS                         +20.7 ps       +13.7 ps       +13.7 ps
hold at FF                          +12.6 ps       +12.6 ps       +9.8 ps
shared-credit loop (``sc_free``)    +107.4 ps      +97.6 ps       +97.6 ps
deficit loop (``deficit``)          +80.7 ps       +80.7 ps       +21.4 ps
equivalence of the edit             \-             proved         proved
=================================== ============== ============== ==============

Change 1 fits its limit with 100 cells to spare. Its worst setup path is
the one that missed by 19.2 ps in ``eco-9``: from
``u_admit.u_defer.scan_slot[5]`` through the floor's test of the part's
top bit (``eco1_cell_33``, now an AND2x4 in the super-low threshold
voltage) into ``u_admit.u_defer.spec_busy[47]``, at +13.7 ps.

Change 2 takes 59.3 ps of the deficit loop's 60 ps reserve. Its worst path
starts at ``g_ingress[1].u_ingress.head_data[16]``, an SDFHx1 whose output
drives 10.8 fF at a slew of 175 ps (158 ps), and runs through four new
cells in the regular threshold voltage at the smallest size
(``eco2_cell_17``, ``_18``, ``_19`` and ``_29``, 307 ps together) into the
charge adder. The change stage repairs only paths that miss 5 ps, so it
left them. On the base of 406c534 the same change gained 4.8 ps on this
loop.

Partial sign-off runs
---------------------

``signoff run CONFIG --only slack,electrical -j 4`` on each revision
(``frozen`` too on the change revisions), two at a time, about 12 minutes
each:

=================================== ============== ============== ==============
Figure (sign-off's parasitics)      Base           Change 1       Change 2
=================================== ============== ============== ==============
setup                               +32.7 ps       +30.5 ps       +30.3 ps
hold                                +12.1 ps       +12.2 ps       +8.9 ps
slack, electrical                   pass           pass           pass
frozen                              \-             pass           pass
=================================== ============== ============== ==============

Change 1's ``frozen`` failed first, since its configuration still listed
the cells of the change on the earlier base.
``scripts/frozen_except.py`` wrote the 121 removed and 9 moved cells of
this layout into it, and the check then passed.

Not done
--------

These are partial runs, not sign-off. The whole runs of the three
revisions are recorded apart.
