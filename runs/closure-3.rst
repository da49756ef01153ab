closure-3: the base closed again at the final replay and hold RTL
==================================================================

``closure-2`` laid out the RTL of commit b7f5798. The hold pointer's wait
on a starved head whose outcome arrives (design review E24, commit f0801bc)
came after it, so the base was synthesized and laid out again from that RTL
with ``make revision-base THREADS=4``, and sign-off's fast checks ran on it.
Two faults of the flow showed and were fixed on the way.

The first rebuild was incremental, and its GDS stayed that of
``closure-2``: the final DEF's rule has no recipe, so make did not see the
DEF change in the make that wrote the database. The GDS now follows the
database as well (commit 17de178).

On that layout sign-off's electrical check failed at SS in both modes
(``build/signoff/base7``)::

    FAIL  electrical   11 of 13 items passed, 964 s
            fail slew/func/SS: 23 pins over; worst u_admit.u_defer.g_record[48].u_high_gate.u_icg/SE 0.3338 ns (at most 0.32), ...

All 23 pins are clock gate enables on one 149 um net that an INVx2 drives
from the ``test_mode`` tree. A first fix buffered every wire longer than
100 um in both slew repairs (commit 9a4f792). It passed sign-off
(``build/signoff/base8``, setup at SS +16.4 ps), but it fixed that net by
chance: the next layout failed again on another net of the same tree
(``build/signoff/base9``)::

    FAIL  electrical   11 of 13 items passed, 661 s
            fail slew/func/SS: 10 pins over; worst load_slew13857/A 0.3386 ns (at most 0.32), u_admit.u_defer.g_link[125].u_func_gate.u_icg/SE 0.3378 ns (at most 0.32)

The cause is in the flow's timer: a net that case analysis holds constant
gets no slew from its driver, so the repair passed over the scan and test
enables, which sign-off judges in both modes. On that net (``net16``, an
INVx1 driving 91 um) the flow's timer gave 44 ps with the case analysis
set, 337 ps with it lifted, and sign-off 338 ps. Both slew repairs now lift
the case analysis on ``scan_en`` and ``test_mode`` for ``repair_design``
and set it again after (commit da5d5cb), in place of the wire limit.

The same layout keeps the synthesized logic through the flow's repairs
(commit 686b7db): setup repair had rebuilt 1,305 cones of logic, and a
change order's script then found loads reading parts of the start's credit
and grant decisions that no net of the start carries.

Synthesis
---------

``make synth-units`` at f0801bc, against ``synth-1`` and ``closure-2``:

================= ========= ========== ==========
Unit              synth-1   closure-2  closure-3
================= ========= ========== ==========
``rtp_defer``     30,467    35,742     35,679
``rtp_admit``     5,317     5,826      5,798
``rtp_bucket``    2,072     2,276      2,247
``rtp_tag_alloc`` 3,158     4,044      4,008
``rtp_cpl``       3,964     3,798      3,786
``rtp_tag_ctx``   1,385     1,008      1,007
``rtp_ingress``   6,536     5,600      5,594
``rtp_arbiter``   3,534     3,642      3,612
``rtp_cfg``       1,627     1,584      1,615
``rtp_timebase``  431       412        419
``rtp_top``       43        90         73
total             58,534    64,022     63,838
================= ========= ========== ==========

The pointer's wait costs no cells that synthesis noise does not hide. The
flat netlist has 63,765 cells and 18,172 registers (13,429.6 um2).

Layout and sign-off
-------------------

The outline, macro places, pins and grid are those of the first freeze (die
29,919.5 um2). The floorplan starts at 47.6% utilization, which stays
listed in ``signoff/pending`` against the 46% target. ``make revision-base
THREADS=4`` laid the RTL out with the flow of commit 686b7db, and
``signoff run signoff/rtp_top.toml --only bench,gatesim,slack,electrical,
equiv,routing,drc,lvs,power,ir,size,placement,macros,grid,goals --out
build/signoff/base10`` ran on it (sign-off 1.6d)::

    PASS  bench        16 of 16 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 502 s
    PASS  macros       7 of 7 items passed, 715 s
    PASS  electrical   13 of 13 items passed, 735 s
    PASS  slack        42 of 42 items passed, 739 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  power        4 of 4 items passed, 1193 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  routing      5 of 5 items passed, 1309 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL rtp_top (not signed off): 15 passed; not run: lock, design, coverage, mutants, rtl, ...

``size``, ``placement`` and ``grid`` passed in the same run. The flow's own
setup slack at SS after routing is +15.0 ps.

``doc/images/routed.png`` is this layout (``make layout-picture``, scaled
to 800 x 400).

=============================== ============== =============== ===============
Figure                          signoff-4      closure-2       closure-3
=============================== ============== =============== ===============
Setup, func SS                  +25.3 ps       +24.4 ps        +23.7 ps
Hold, SS / TT / FF              +32.4 / +21.6  +31.9 / +20.4   +33.5 / +21.2
                                / +6.4 ps      / +12.3 ps      / +11.6 ps
Mean ``clk`` insertion, SS      299.3 ps       302.0 ps        335.5 ps
``clk`` skew, SS                26.8 ps        24.2 ps         30.6 ps
IR drop                         1.39%          1.39%           1.39%
Power at TT, workload           112.3 mW       113.0 mW        115.3 mW
Cell area                       12,347.1 um2   12,861.9 um2    13,050.2 um2
Placed cells                    73,649         77,759          77,951
Wire length                     557,953 um     619,996 um      640,051 um
=============================== ============== =============== ===============

The clock's insertion grew by 33 ps on this layout, and sign-off's slack
checks take it as it is; the reason was not looked into.

``make closure-paths clock-report rc-correlate
SIGNOFF_DIR=build/signoff/base10`` ran with this run's parasitics. Both
loops keep their 60 ps reserve at SS: the shared-credit loop's worst
endpoint has +96.4 ps and the deficit loop's +100.6 ps. The 20 worst setup
endpoints (+22.7 to +33.8 ps) run into the rate bucket's pool from its gain
register and the grant's token count, from two tag context SRAMs into the
completion's remaining count, from the configuration's ``init_active_q``
into a cap of admission, and from a configuration write into the shared
pool's cap. Of the 2,000 worst, 1,982 are register to register, 13 SRAM
reads and 5 port inputs.

The 20 worst hold endpoints at FF (+11.5 to +13.8 ps) are scan hops and
port inputs of ingress skid registers and of the completion header. Of the
2,000 worst, 1,937 are scan hops, 41 port inputs, 20 register to register
and 2 SRAM writes.

================================ ========== ========== ==========
Hold buffers, by what they delay closure-1  closure-2  closure-3
================================ ========== ========== ==========
scan shift                       4,716      5,235      5,564
port in                          1,203      1,361      1,374
register to register             899        737        938
SRAM write                       90         147        75
scan shift and function          \-         9          7
total                            6,932      7,489      7,958
================================ ========== ========== ==========

The SRAM clock pins arrive 20 to 57 ps after the registers' mean at SS,
with 38.7 to 43.7 ps of slew.

Wire values against sign-off
----------------------------

At the 200 worst setup endpoints sign-off's slack averages +43.3 ps; the
table gives each of the flow's wire values against it.

================ ============= ============= ========== ========
Source           Insertion     Slack against Spread     Worst
                 (ps)          sign-off (ps) (ps)       (ps)
================ ============= ============= ========== ========
sign-off         335.5         0.0           \-         \-
placement        334.2         -6.9          6.6        +18.1
global routes    343.1         -13.3         4.8        -1.9
own extraction   334.1         -8.6          2.2        +1.5
================ ============= ============= ========== ========

The flow stays a little pessimistic at the 200 worst setup endpoints, and
clock insertion agrees within 2.3%.

Not run
-------

This is not a whole sign-off run. The clocks, sdc, constrained and
exceptions checks (the port constraints' audit, about four hours),
crossings, rtl, structure, mutants and coverage were not run on this
layout, and the hand-off views were not built.
