closure-2: the base re-closed with the new replay and hold rules
================================================================

The replay and hold rules of design review E15 (runs ``replay-1``,
commits 2cc126e to eb4c307) added logic to the deferred store, so the base
was synthesized, laid out and checked again at commit b7f5798, with the
wire values fitted in ``rc-1``. Two faults of the flow showed first. The
floorplan sized the die from the synthesized cells at 46%, so the larger
RTL grew it to 251.1 x 125.55 um, past the locked 29,920 um2. The
floorplan now keeps the outline recorded at the first freeze (437 rows of
4,450 sites), and the cells fill 47.7% of its core, listed as open in
``signoff/pending`` (the target is a starting utilization of 46%). At the
old target density of 0.60 the global routes then went one or two tracks
over on single M2 gcells, in two builds at different places (at (112, 75)
and (191, 76) um). Two scratch builds tried a smaller M2 reserve for the
global routes (0.42 instead of 0.45) and a target density of 0.58. Both
routed, and sign-off gave setup at SS of +23.1 and +26.0 ps and hold at FF
of +12.7 and +9.7 ps. The flow keeps 0.58.

Synthesis
---------

``make synth-units`` counts each unit with the units kept as modules. The
frozen RTL was counted again with today's synthesis beside ``synth-1``:

================= ========= =============== ========== =========
Unit              synth-1   frozen, today   new        change
================= ========= =============== ========== =========
``rtp_defer``     30,467    31,121          35,742     +4,621
``rtp_admit``     5,317     5,776           5,826      +50
``rtp_bucket``    2,072     2,249           2,276      +27
``rtp_tag_alloc`` 3,158     4,123           4,044      -79
``rtp_cpl``       3,964     3,805           3,798      -7
``rtp_tag_ctx``   1,385     1,009           1,008      -1
``rtp_ingress``   6,536     5,791           5,600      -191
``rtp_arbiter``   3,534     3,636           3,642      +6
``rtp_cfg``       1,627     1,626           1,584      -42
``rtp_timebase``  431       417             412        -5
``rtp_top``       43        79              90         +11
total             58,534    59,632          64,022     +4,390
================= ========= =============== ========== =========

The flat netlist has 63,858 cells and 18,172 registers (13,420.8 um2),
against 60,078 and 17,759 (12,979.4 um2) at ``synth-1``. Nearly all of the
growth is the deferred store: a busy flag and a two-bit miss count for each
of the 128 slots, the speculative register and its choice against the
stream, the hold pointer with its 128-way reads of the records, the live
windows of both pools, and the configuration wake on the record pipeline.
The other units move by synthesis noise alone.

Layout and sign-off
-------------------

``make revision-base`` built the base to GDS in the working tree.
``signoff run signoff/rtp_top.toml --only
bench,gatesim,slack,electrical,equiv,routing,drc,lvs,power,ir,goals``
(2,337 s) and then ``--only size,placement,macros,grid,goals`` ran on it::

    PASS  bench        16 of 16 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  electrical   13 of 13 items passed, 704 s
    PASS  slack        42 of 42 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 1767 s
    PASS  power        4 of 4 items passed, 1881 s
    PASS  routing      5 of 5 items passed, 1934 s
    PASS  ir           2 of 2 items passed, 2337 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  macros       7 of 7 items passed, 151 s

Each run's goals check failed only on the goals whose figures the other
run measured; between them the bench goals and the die area (29,919 um2
against 29,920) pass.

=============================== ============== ===============
Figure                          signoff-4      closure-2
=============================== ============== ===============
Setup, func SS                  +25.3 ps       +24.4 ps
Hold, SS / TT / FF              +32.4 / +21.6  +31.9 / +20.4
                                / +6.4 ps      / +12.3 ps
Mean ``clk`` arrival, SS        299.3 ps       302.0 ps
``clk`` skew, SS                26.8 ps        24.2 ps
IR drop                         1.39%          1.39%
Power at TT, workload           112.3 mW       113.0 mW
Cell area                       12,347.1 um2   12,861.9 um2
Placed cells                    73,649         77,759
Wire length                     557,953 um     619,996 um
=============================== ============== ===============

The closure figures come from ``make closure-paths`` and ``make
clock-report`` with this run's parasitics. Both loops keep their 60 ps
reserve: the shared-credit loop's worst endpoint has +108.3 ps and the
deficit loop's +109.1 ps at SS. The compare beside a hold sits on the
shared-credit loop, which had +111.3 ps in ``closure-1``.

The 20 worst setup endpoints at SS (+23.8 to +35.7 ps in the flow's timer
on sign-off's parasitics) are register-to-register paths from the
configuration and completion registers into admission, and SRAM reads of
the tag context into the completion pipeline. Of the 2,000 worst, 1,970 are
register to register, 21 SRAM reads and 9 port inputs. The 20 worst hold
endpoints at FF (+12.2 to +13.8 ps) are scan hops, with two port inputs;
of the 2,000 worst, 1,643 are scan hops, 348 port inputs, 6 SRAM writes
and 3 register to register. Hold at FF thus moved from the SRAM write of
``signoff-4`` (+6.4 ps) to the scan hops.

================================ ========== ==========
Hold buffers, by what they delay closure-1  closure-2
================================ ========== ==========
scan shift                       4,716      5,235
port in                          1,203      1,361
register to register             899        737
SRAM write                       90         147
scan shift and function          \-         9
total                            6,932      7,489
================================ ========== ==========

The SRAM clock pins arrive 17 to 34 ps after the registers' mean at SS,
with 38.9 to 43.5 ps of slew, as in ``closure-1``.

Wire values against sign-off
----------------------------

``make rc-correlate`` on this layout, against its sign-off parasitics,
compares the flow's estimates at the 200 worst setup endpoints and at the
clock pins (``rc-1`` made the same comparison on the old base, before and
after the fit):

================ ============= ============= ========== ========
Source           Insertion     Slack against Spread     Worst
                 (ps)          sign-off (ps) (ps)       (ps)
================ ============= ============= ========== ========
sign-off         302.0         0.0           \-         \-
placement        300.4         -9.3          5.8        +16.2
global routes    306.2         -12.8         6.2        +3.5
own extraction   301.4         -8.3          3.5        +5.2
================ ============= ============= ========== ========

On the old base the placement estimate had been 17.8 ps pessimistic
before the fit and 0.3 ps after. On this layout it is 9.3 ps pessimistic,
so the fit carries over in part. Clock insertion agrees within 1.4%.

Not run
-------

This is not a whole sign-off run. The clocks, sdc, constrained and
exceptions checks (the audit of the port constraints, about four hours),
crossings, rtl, structure, mutants and coverage were not run on this
layout, and the hand-off views were not built. The change orders were not
laid on it. ``signoff/pending`` lists the floorplan's utilization.
