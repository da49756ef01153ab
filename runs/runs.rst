Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Placed figures
use ideal clocks and estimated wire parasitics, and the SRAM's timing rests
on its typical-only view, so they are estimates. A dash means that the
stage was not reached.

============= ========== ================== ========= ======= ====== ========= ===== =============================
Run           Commit     Stage reached      WNS (ps)  TNS     Hold   Overflow  DRC   Area
============= ========== ================== ========= ======= ====== ========= ===== =============================
bench-1       a23fe41    RTL bench          \-        \-      \-     \-        \-    \-
synth-1       94243eb    synthesis          \-        \-      \-     \-        \-    60,078 cells, 12,979 um2
placed-1      94243eb    detailed placement +49.1     0       \-     0         \-    52% of 28,353 um2 core
mutants-1     57c6a4e    RTL mutants        \-        \-      \-     \-        \-    \-
mutants-2     4d8300d    RTL mutants        \-        \-      \-     \-        \-    \-
route-1       7cb37ac    GDS, sign-off      +35.0     0       +8.7   0         0     60,444 cells placed
signoff-1     156b54c    whole sign-off     +44.0     0       +9.1   0         0     die 29,919 um2
grid-2        0314a93    GDS, three checks  +27.2     0       +11.1  0         0     die 29,919 um2
signoff-2     a34e9ab    whole sign-off     +33.8     0       +11.2  0         0     die 29,919 um2
mutants-3     f2452cb    RTL mutants        \-        \-      \-     \-        \-    \-
sram-clock-3  1278f55    GDS, two checks    +26.8     0       +11.4  0         0     die 29,919 um2
closure-1     823ed20    GDS, two checks    +25.3     0       +6.4   0         0     die 29,919 um2
signoff-3     823ed20    release sign-off   +25.3     0       +6.4   0         0     die 29,919 um2
mutants-4     f90c791    RTL mutants        \-        \-      \-     \-        \-    \-
eco-1         94a965f    change orders      -95.5     -4,867  +7.7   0         0     118 and 314 cells added
eco-2         ea35a07    change orders      +23.5     0       +6.6   0         0     154 and 143 cells added
hold-1        00b7081    RTL bench          \-        \-      \-     \-        \-    \-
signoff-4     4547711    release sign-off   +25.3     0       +6.4   0         0     die 29,919 um2
eco-3         4547711    change orders      \-        \-      \-     \-        \-    \-
rc-1          e15610d    GDS, two checks    +35.0     0       +12.2  0         0     die 29,919 um2
replay-1      eb4c307    RTL bench          \-        \-      \-     \-        \-    \-
mutants-5     0b74fb3    RTL mutants        \-        \-      \-     \-        \-    \-
closure-2     b7f5798    GDS, 14 checks     +24.4     0       +12.3  0         0     77,759 cells, die 29,919 um2
mutants-6     a4ef64c    RTL mutants        \-        \-      \-     \-        \-    \-
hold-2        e617f59    RTL bench          \-        \-      \-     \-        \-    \-
eco-4         19ea86f    change orders      +22.3     0       +3.8   0         0     214 and 148 cells added
closure-3     686b7db    GDS, 15 checks     +23.7     0       +11.6  0         0     77,951 cells, die 29,919 um2
eco-5         f204a85    change orders      +22.4     0       +11.6  0         0     249 and 144 cells added
mutants-7     fd2648f    RTL mutants        \-        \-      \-     \-        \-    \-
record-1      fd2648f    fast checks,       +23.7     0       +11.6  0         0     die 29,919 um2
                         three revisions
record-2      314f218    audit, three       \-        \-      \-     \-        \-    die 29,919 um2
                         revisions
signoff-5     0dfd32a    release sign-off   +23.7     0       +11.6  0         0     die 29,919 um2
signoff-6     f8b29f6    release sign-off,  +22.4     0       +11.6  0         0     262 cells added and moved
                         change 1
signoff-7     f8b29f6    whole sign-off,    +22.4     0       +11.6  0         0     144 cells added
                         change 2
hazard-1      06c6f85    fast checks, base  \-        \-      \-     \-        \-    63,318 cells at synthesis
own-release-1 2b5a6de    GDS, base (flow)   +25.6     0       +11.6  0         \-    62,999 cells at synthesis
eco-6         dfdad5f    change orders      +23.4     0       +11.6  0         0     427 and 144 cells added, moved
eco-7         8f02d54    change orders      +27.9     0       +11.6  0         0     371 and 144 cells added, moved
signoff-9     299d022    whole sign-off     +33.0     0       +11.3  0         0     62,987 cells, die 29,919 um2
signoff-8     2b5a6de    whole sign-off,    +33.0     0       +11.3  0         0     die 29,919 um2
                         not finished
held-pool-1   406c534    GDS, base (flow)   +19.3     0       +10.6  0         0     63,872 cells at synthesis
eco-8         406c534    change orders      +14.1     0       +10.6  0         0     292 and 145 cells added, moved
held-pool-2   54ff5e3    GDS and changes,   +1.4      0       +10.8  0         0     change 1 343 cells, not taken
                         trial (flow)
signoff-10    406c534    whole sign-off     +33.0     0       +10.5  0         0     63,860 cells, die 29,919 um2
eco-9         4b5af33    GDS and changes,   -19.2     -336    +12.8  2         0     change 1 195 cells, not taken
                         trial (flow)
signoff-11    406c534    whole sign-off,    +28.0     0       +10.5  0         0     change 1, 292 cells added, moved
                         change 1
signoff-12    406c534    whole sign-off,    +28.0     0       +10.5  0         0     change 2, 145 cells added
                         change 2
============= ========== ================== ========= ======= ====== ========= ===== =============================

Records:

- `bench-1 <bench-1.rst>`_: the core reset left ports open for two edges.
- `synth-1 <synth-1.rst>`_: first synthesis of the whole RTL, cells by unit
  and the setting of ``TAGS``.
- `placed-1 <placed-1.rst>`_: first placement on the designed floorplan.
- `mutants-1 <mutants-1.rst>`_: first mutant run, below both bars.
- `mutants-2 <mutants-2.rst>`_: directed tests for the deferred store; both
  mutant bars and coverage pass.
- `route-1 <route-1.rst>`_: clock trees, routing and GDS; slack passes at
  every corner, port buffers missing (run before the repair stage buffered
  the ports).
- `signoff-1 <signoff-1.rst>`_: first whole sign-off run; slew of the scan
  enable and the ground drop miss.
- `grid-2 <grid-2.rst>`_: slew repair on the global routes and a denser
  mesh; electrical, power and ir pass. Its WNS and hold are the flow's own
  figures.
- `signoff-2 <signoff-2.rst>`_: whole sign-off run on the layout of
  grid-2, SIGNOFF PASS.
- `mutants-3 <mutants-3.rst>`_: directed tests for three survivors; 28 of
  30 and 19 of 20 mutants caught.
- `sram-clock-3 <sram-clock-3.rst>`_: stronger clock buffers at the SRAMs;
  slack and electrical pass on the rebuilt layout, taken back after
  signoff-2.
- `closure-1 <closure-1.rst>`_: SRAM clock buffers sized for their load,
  the change orders' loops held to their 60 ps reserve, worst endpoints
  and hold buffers by class; slack and electrical pass.
- `mutants-4 <mutants-4.rst>`_: the tick phase after a core reset settled
  and tested; 29 of 30 and 19 of 20 mutants caught.
- `eco-1 <eco-1.rst>`_: first trials of both change orders on the routed
  base; routed, but unproved, not equivalent and short of setup.
- `eco-2 <eco-2.rst>`_: both change orders as proved edits, equal to
  their RTL, and a partial sign-off of each revision; the testbench's
  slow-host phase (E15) still fails.
- `hold-1 <hold-1.rst>`_: four trial edits of the shared-pool hold and
  the replay streamer on change 1; 0.860 to 0.877 grants a cycle in the
  slow-host phase against 0.882 asked.
- `signoff-3 <signoff-3.rst>`_: release run of the base revision with the
  locked limits judged, SIGNOFF PASS under ``--release``.
- `signoff-4 <signoff-4.rst>`_: release run of the base revision with the
  later testbench, SIGNOFF PASS under ``--release``; the layout equals
  signoff-3's.
- `eco-3 <eco-3.rst>`_: the clock, SDC, constraint and exception checks
  on both change revisions, all passing, with the base's clock figures.
- `rc-1 <rc-1.rst>`_: the flow's layer and wire values fitted to
  sign-off's extraction; the placement estimate now meets sign-off's slack
  within 4 ps, and the rebuilt clock tree has 52 ps more insertion.
- `replay-1 <replay-1.rst>`_: trials of the replay and hold rules for
  E15 on a scratch bench, and the slowhost run on the chosen rules, 0.997
  to 1.000 of every bound on the three revisions.
- `mutants-5 <mutants-5.rst>`_: mutants of the replay and hold logic
  through the whole testbench; 40 of 45 caught on the first rules, 48 of
  59 on the rules as built.
- `closure-2 <closure-2.rst>`_: the base re-closed with the new rules on
  the locked outline; 14 sign-off checks pass, setup +24.4 ps, hold +12.3 ps
  at FF, both loops above their 60 ps reserve.
- `hold-2 <hold-2.rst>`_: the tag cases of the held-head probes brought
  to the live-pool rule; every run passes on the three revisions once
  change 1's live test takes the floor.
- `mutants-6 <mutants-6.rst>`_: sign-off's coverage and mutants on the new
  rules; coverage 99.4% and 99.1%, mutants 29 of 30 and 17 of 20, then 30
  of 30 and 18 of 20 with tests for two survivors.
- `eco-4 <eco-4.rst>`_: both change orders laid again on the base after
  design review E15; change 1 copies the patched synthesis's credit
  decision and takes 33.5 ps of its loop's reserve.
- `closure-3 <closure-3.rst>`_: the base closed again at the RTL of
  f0801bc; the slew repairs lift the enables' case analysis, and 15
  sign-off checks pass with setup +23.7 ps and hold +11.6 ps at FF, both
  loops above their 60 ps reserve.
- `mutants-7 <mutants-7.rst>`_: the replay mutants through the final
  testbench; 55 of 59 caught, one of them only through the repeat limit
  of the draws at the release edge.
- `eco-5 <eco-5.rst>`_: both change orders laid on the closure-3 base;
  change 1 adds and moves 262 cells with setup met, change 2 adds 144,
  both proved equal, 13 sign-off checks pass on each, and change 1 takes
  28.4 ps of its loop's 60 ps reserve.
- `record-1 <record-1.rst>`_: each revision's figures recorded from its
  fast checks at the design of fd2648f; the port constraints' audit
  figures are not renewed.
- `record-2 <record-2.rst>`_: the port constraints' audit of the three
  revisions recorded on a new machine, change 1 in a whole run (SIGNOFF
  PASS, not a release); memory and cores of a whole run.
- `signoff-5 <signoff-5.rst>`_: release run of the base at the design of
  fd2648f, SIGNOFF PASS.
- `signoff-6 <signoff-6.rst>`_: release run of change 1 at the design of
  fd2648f, SIGNOFF PASS, every figure equal to its record.
- `signoff-7 <signoff-7.rst>`_: whole run of change 2 at the design of
  fd2648f with ``--release``; SIGNOFF FAIL on the record check alone, since
  ``synth_cells`` had never been recorded for change 2.
- `hazard-1 <hazard-1.rst>`_: a deferred head woken by the scanner as the
  hold pointer takes it is replayed twice and granted twice; the fix, the
  ``hazard`` run, the rebuilt layouts and the fast sign-off checks of the
  fixed base.
- `own-release-1 <own-release-1.rst>`_: a held head left waiting after a
  wake at once, and a head on a shared pool after its own release; the
  failing cases, the released bit, the trial layout and a random probe
  that met a third wait, not mended.
- `eco-6 <eco-6.rst>`_: both change orders on the fixed base; change 1's
  proof mended for the reset samples and the bucket's second copy of the
  credit compares, and its layout over the disturbance limit.
- `eco-7 <eco-7.rst>`_: change 1 against the disturbance limit: the floor
  formed side by side and the new cells sized first (371 cells, kept), the
  floor on the compares' operands (refused), and the decision built anew
  (proved, fails setup after repair).
- `signoff-9 <signoff-9.rst>`_: whole run of the fixed base with
  ``--record``: SIGNOFF PASS, and the base's record renewed.
- `signoff-8 <signoff-8.rst>`_: whole run of the fixed base with
  ``--record``; 23 checks passed, and the port audit had not finished when
  the work landed, so it gave no verdict and renewed no record.
- `held-pool-1 <held-pool-1.rst>`_: a held head replayed only while both
  shared pools were live; the failing cases, the pools that the hold now
  keeps, a first form that failed the split draw, and the base laid out
  again.
- `eco-8 <eco-8.rst>`_: both change orders on the base of held-pool-1;
  change 1 within the disturbance limit at 292 cells.
- `signoff-10 <signoff-10.rst>`_: whole run of the base of held-pool-1
  with ``--record``: SIGNOFF PASS, and the base's record renewed.
- `held-pool-2 <held-pool-2.rst>`_: a held head left waiting after a miss
  on its tag bank; the failing case and a fix that passes the bench but
  moves change 1 to 343 cells, kept as a patch and not taken.
- `eco-9 <eco-9.rst>`_: change 1 on a base whose credit-decision operands
  are kept as nets: 195 cells, but setup missed by 19.2 ps and the base's
  global route 2 tracks over; not taken.
- `signoff-11 <signoff-11.rst>`_: whole run of change 1 on the base of
  held-pool-1 with ``--record``: SIGNOFF PASS, and change 1's record
  renewed.
- `signoff-12 <signoff-12.rst>`_: whole run of change 2 on the base of
  held-pool-1 with ``--record``: SIGNOFF PASS, change 2's record renewed
  with its synthesis count, and the change scripts' bad cases stopped by
  the level's RTL folder.
- `held-pool-3 <held-pool-3.rst>`_: the bank-miss replay laid out with
  the kept decision nets and padded wide gates; change 1 at 200 cells,
  change 2 at 146, and the three revisions' flow and partial sign-off
  figures.
- `mutants-8 <mutants-8.rst>`_: replay mutants on the bank-miss replay: 69
  of 71 caught after two new cases of the shared run.
- `signoff-13 <signoff-13.rst>`_: whole run of the base of held-pool-3
  with ``--record``: SIGNOFF PASS, and the base's record renewed.
- `signoff-14 <signoff-14.rst>`_: whole run of change 1 on the base of
  held-pool-3 with ``--record``: SIGNOFF PASS, and change 1's record
  renewed.
- `signoff-15 <signoff-15.rst>`_: whole run of change 2 on the base of
  held-pool-3: SIGNOFF PASS, but the project's scan checks found chain 7
  broken by the change script, mended in 811e438; the mended revision has
  no whole run yet.
