eco-9: change 1 on a base whose credit-decision operands are kept
=================================================================

Change 1 takes 292 cells on the base of 406c534 and 343 on the base
synthesized with the fix of ``held-pool-2``, because its script copies the
new credit decision down to whatever nets of the start a miter proves
equal, and synthesis merges the decision's compares, sums and select
differently on each start. This trial kept the decision's operands and
results as nets of their own in both netlists, so that the copy stops at
them whatever the rest of the synthesis does.

Trial
-----

A scratch copy of 4b5af33 with ``runs/held-pool-2.patch`` and
``runs/eco-9-keep.patch`` applied:

- ``rtp_admit`` keeps the nets ``excess``, ``sc_reach``, ``sc_avail``,
  ``sc_ok`` and ``credit_beside`` (``(* keep *)``).
- Change 1's RTL patch adds the floor to the selected excess
  (``excess + 257``) rather than to both registered excesses, and keeps the
  same nets. The function is that of the patch of 4b5af33.
- The change scripts (``flow/eco1.py``, ``flow/eco2.py``, ``flow/eco.tcl``)
  are those of 4b5af33, unchanged.

``make revision-base``, ``make revision-eco1`` and ``make revision-eco2``
ran at ``THREADS=4`` beside the whole runs of ``signoff-11`` and ``signoff-12``. The base's
global route ended 2 tracks over capacity, first on the placed design and
again after repair, and the flow stops on any overflow. For this trial
only, the scratch copy's ``flow/route.tcl`` printed the overflow instead
of stopping, so this base is not a product of the flow. Detailed routing
then left no violation and no antenna. The loop figures below are from
``make closure-paths`` on the flow's own extraction at SS.

=================================== ================ ================
Figure (flow timing, SS)            base of 406c534  this trial
                                    (``eco-8``)
=================================== ================ ================
synthesis, base                     63,872 cells     62,942 cells
global route overflow, base         0                2 tracks
routed setup / hold FF, base        +19.3 / +10.6    +18.0 / +12.8
shared-credit / deficit loop, base  +97.9 / +79.3    +91.1 / +88.1
change 1: copied decision           191 cells        147 cells
change 1: edit (added, removed)     248, 136         188, 122
change 1: setup repair              35 buffers       1 buffer
change 1: added, moved              283, 9 (292)     189, 6 (195)
change 1: routed setup              +14.1 ps         -19.2 ps
change 1: shared-credit loop        +64.6 ps         +15.0 ps
change 2: added, moved              145, 0           146, 0
change 2: routed setup              +14.1 ps         -19.2 ps
change 2: deficit loop              +84.4 ps         -2.5 ps
equivalence, both changes           passes           passes
=================================== ================ ================

Findings
--------

- The kept nets cut change 1's copy to 147 cells, and its size to 195,
  105 cells under the limit of 300. Whether that size holds on other
  starts was not tried: only this one synthesis was laid out.
- Change 1 misses setup by 19.2 ps. The worst path runs from
  ``u_admit.u_defer.scan_slot[5]`` through the copied decision
  (``eco1_cell_33``) to ``u_admit.u_defer.spec_busy[29]``. After repair it
  had +8.0 ps on placement wires, so it lost 27 ps to routing. The
  script repairs to a margin of 5 ps, and its comments count about 10 ps
  for that step.
- The shared-credit loop fell from +91.1 ps to +15.0 ps, although its
  worst path holds no new cell. The repair resized cells of the start on
  it to a slower threshold voltage (``_107006_``, AO332x1 SL to R, 35.0 to
  58.5 ps; ``_105470_``, ``_105471_`` and ``_092757_`` L to R). The change
  stage reads the SDC without the loops' reserve.
- Change 2 adds 146 cells as before, but the arbiter's deficit loop falls
  from +88.1 ps to -2.5 ps on this base (the change stage's own loop
  report), where it gained 5 ps on the base of 406c534. On placement wires
  the paths through its new cells had +87.7 ps, so its repair did nothing.
  On the routed wires the worst runs from
  ``g_ingress[0].u_ingress.head_data[16]`` (an SDFHx1 driving 12.7 fF at a
  slew of 201 ps) through ``eco2_cell_0``, ``_1``, ``_2`` and ``_11``, with
  slews up to 149 ps, into ``u_arbiter.deficit[0][16]``.
- Against the base of 406c534 this base has 930 fewer cells at synthesis
  and 6.8 ps less on the shared-credit loop. The base of ``held-pool-2``
  without the kept nets had 63,548 cells; its loops were not measured, so
  what the kept nets alone cost is not known. The cause of the 2 tracks of
  overflow was not looked into.

Two changes to the repair
-------------------------

Each was tried once on change 1 of this trial, in the scratch copy's
``flow/eco.tcl``, and neither is kept:

- The three setup repairs limited to the cells of failing paths, because
  the repair otherwise sizes cells of paths that met as well, which fits
  the slower cells found on the loop. With the cell moves left out, the
  repair then changed no cell, and setup was -218.3 ps.
- A setup margin of 30 ps in place of 5 (the last repair at the margin
  plus 15 ps, which is 20 ps at the margin of 5), for the 27 ps lost to
  routing. The repair reached +14.9 ps on placement wires, added 4 buffers
  and resized 230 cells, and the legalizer then moved 657 cells; routed
  setup was -21.2 ps, and the shared-credit loop +16.7 ps.

The copied decision's path from the scanner into ``spec_busy`` needs a
faster form, and the change stage needs a repair on routed wires, before
this base can carry change 1.

Not done
--------

The base's overflow, change 1's setup and both loops are open, so nothing
of this trial is in a revision. ``runs/eco-9-keep.patch`` applied at
4b5af33 after ``runs/held-pool-2.patch``. No sign-off check, bench run or
mutant run was made on it. The kept nets were taken in commit 8758af8,
with the base's overflow mended by padding (``held-pool-3``), and the
patch file was removed then.
