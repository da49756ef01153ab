Integrating rtp_top
===================

``rtp_top`` is delivered as a flat hard block. It holds 77,951 placed cells
(63,753 at synthesis) and twelve two-port 128x64 SRAMs, runs its core on ``clk`` at 1.0 GHz and
meets the hub through 1,280 signal pins, all on its north edge in the hub's
order. This guide gives what you need to place the block, connect it and
time it in the chip. The port-level behaviour is in *Interface of rtp_top*
and the budgets behind the figures are derived in the specification.

This guide describes the base revision and the change-2 revision with the
design files of commit fd2648f. Measured figures of the base come from its
release run ``signoff-5`` (record in ``runs/signoff-5.rst``) unless a table
or sentence names another run. Those of change 2 come from the runs that
`Revisions`_ names. That RTL has four faults of the deferred store, fixed at
commits cac57bc (``hazard-1``), 2b5a6de (``own-release-1``), 406c534
(``held-pool-1``) and 79a6c07 (``held-pool-2``). The base and both change
orders were laid out again from the RTL of 8758af8 (``held-pool-3``), and
release 1.0 is not marked (see the README). Ports, pins, outline and
budgets stay the same with the fixes, and the figures will be brought to
their release runs. A run's build folder
holds the files named below, under ``build/rtp_top/`` for the flow and
``build/signoff/rtp_top/`` for sign-off. Figures without a run come from the constraint or flow file
that is named, and they do not move with the layout.

Outline
-------

The block is a rectangle whose origin is the south-west corner of the die.
Every coordinate in this guide is measured from that corner. Place the block
in R0 with its north edge facing the hub, because the pin order is the
hub's order only in that orientation.

==================== ========================================= ============================
Item                 Value                                     Run, file
==================== ========================================= ============================
die                  244.62 x 122.31 um (29,919 um2)           signoff-5, ``report.json``
core                 (2.16, 2.16) to (242.46, 120.15) um,      signoff-5,
                     240.30 x 117.99 um                        ``logs/2_1_floorplan.log``
rows                 437 rows of 0.27 um, sites of 0.054 um    signoff-5,
                                                               ``logs/2_1_floorplan.log``
SRAMs                12, in six back-to-back pairs along the   signoff-5, ``6_final.def``
                     south edge
layers used          M1 to M9, signals on M2 to M7, M8 and M9  signoff-5, ``report.json``
                     for the power grid only
==================== ========================================= ============================

Abstract LEF
~~~~~~~~~~~~

``rtp_top.lef`` is written by ``make handoff`` from the routed database,
in the slow corner's session of ``flow/handoff.tcl``. It gives the outline,
the signal pins with their exact shapes, and ``VDD`` and ``VSS`` as their
M9 straps. It is written with ``write_abstract_lef
-bloat_occupied_layers``, which blocks every layer that the layout uses
over the whole outline instead of tracing the shapes on it. The layout uses
M1 to M9, so you cannot route over the block on any of these layers and you
reach it only through its pins.

Pins
----

Every signal pin is on the north edge, in the hub's order from west to
east. ``flow/pins.tcl`` spreads the 1,280 pins evenly over the core's width
and alternates M5 and M7, starting with M5 at the west end, and each pin is
then snapped to a track of its layer. Within a bus the lowest bit is
furthest west. The spans below are those of the pin centres in the final
layout of ``signoff-5`` (``6_final.def``). Sign-off's frozen check holds
every pin of the change revisions to the base's place.

=========================== ===================================================== ===== ==================
Group                       Ports, from west to east                              Pins  Centres (x, um)
=========================== ===================================================== ===== ==================
ingress 0                   ``req0_valid``, ``req0_data[0:111]``, ``req0_ready``  114   2.27 to 23.44
ingress 1                   as ingress 0, port 1                                  114   23.68 to 44.88
ingress 2                   as ingress 0, port 2                                  114   45.04 to 66.26
ingress 3                   as ingress 0, port 3                                  114   66.44 to 87.70
ingress 4                   as ingress 0, port 4                                  114   87.85 to 109.07
ingress 5                   as ingress 0, port 5                                  114   109.26 to 130.45
ingress 6                   as ingress 0, port 6                                  114   130.67 to 151.89
ingress 7                   as ingress 0, port 7                                  114   152.08 to 173.26
configuration               ``cfg_req_valid``, ``cfg_req_last``,                  134   173.48 to 198.42
                            ``cfg_req_data[0:63]``, ``cfg_req_ready``,
                            ``cfg_rsp_valid``, ``cfg_rsp_last``,
                            ``cfg_rsp_data[0:63]``, ``cfg_rsp_ready``
clocks, resets and test     ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n``,       38    198.64 to 205.58
                            ``scan_en``, ``test_mode``, ``scan_in[0:15]``,
                            ``scan_out[0:15]``
completions                 ``cpl_valid``, ``cpl_hdr[0:47]``, ``cpl_ready``,      101   205.74 to 224.51
                            ``cpl_ret_valid``, ``cpl_ret_data[0:49]``
grants                      ``gnt_valid``, ``gnt_data[0:93]``                     95    224.72 to 242.38
total                                                                             1,280
=========================== ===================================================== ===== ==================

======= ====== ==================== ============================================
Layer   Pins   Shape (um)           Spacing on the layer
======= ====== ==================== ============================================
M5      640    0.024 x 0.084        0.336 or 0.384 um (7 or 8 tracks of 0.048)
M7      640    0.032 x 0.070        0.320 or 0.384 um (5 or 6 tracks of 0.064)
======= ====== ==================== ============================================

The mean spacing is 0.188 um (``logs/2_2_pins.log``), and neighbouring pins
stand 0.140 to 0.236 um apart after snapping. Each pin reaches the north
edge of the die at y = 122.31 um. The shapes and spacings are those of the
final layout of ``signoff-5``.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the top straps of the power grid, 22 of each on M9.
Each strap is 1.6 um wide and runs north to south from y = 2.151 to
120.159 um. The ``VDD`` straps are centred at x = 9.36 + 10.8k um and the
``VSS`` straps at x = 6.16 + 10.8k um, for k = 0 to 21 (``6_final.def``
of ``signoff-5``). Connect your supply to every strap of both nets, because
the IR drop below was computed with all 22 of each held at the
ideal supply.

The grid itself, as ``flow/pdn.tcl`` builds it:

======== =========== ============ ============================================
Layer    Width (um)  Pitch (um)   Use
======== =========== ============ ============================================
M1, M2   0.018       row edges    rails along the cell rows
M5       0.12        5.4          straps
M6       0.288       5.4          straps
M7       0.544       10.8         only under the M9 straps, for the vias to M8
M8       1.6         10.8         mesh
M9       1.6         10.8         mesh, and the supply pins
M5       0.12        2.7          over each SRAM, across its M4 supply pins
======== =========== ============ ============================================

The pitch is that of one net, and ``VDD`` and ``VSS`` alternate within it.
Signals never use M8 or M9.

Clocks
------

=========== ============ =============== ============== ========= ==================================
Clock       Functional   Scan shift      Uncertainty,   Hold      Source
                                         setup (ps)     (ps)
=========== ============ =============== ============== ========= ==================================
``clk``     1.0 GHz      100 MHz         30             8         the PCIe controller's 512-bit
            (1,000 ps)   (10,000 ps)                              datapath clock, which also clocks
                                                                  every port
``ref_clk`` 156.25 MHz   100 MHz         190 (func),    8         time reference, asynchronous to
            (6,400 ps)   (10,000 ps)     30 (shift)               ``clk``
=========== ============ =============== ============== ========= ==================================

The periods and uncertainties are those of ``constraints/rtp_top.func.sdc``
and ``constraints/rtp_top.shift.sdc``. The block was signed off with them,
so if your clocks at the block's pins carry more jitter than they cover,
time the block again with yours. ``clk`` must run at 40 MHz or faster
whenever ``ref_clk`` runs at 156.25 MHz, so that the synchronized tick
count stays stable for two ``clk`` cycles.

The only crossing inside the block is the 16-bit Gray tick count and its
running flag, 17 paths from ``ref_clk`` to ``clk`` through two-stage
synchronizers. The SDC bounds them to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and removes their hold check. If
you time the block flat, keep that bound and do not declare the two clocks
as clock groups, which would remove it.

Insertion delay
~~~~~~~~~~~~~~~

Sign-off measures the arrival of each clock at the clock pins of the
registers, midway between early and late with the on-chip variation
derates, on its own extracted wires. Its mean over the registers (sign-off
figures ``clock_arrival_*`` in ``report.json``) is:

=========== ========== ========== ========== =================================
Clock       SS (ps)    TT (ps)    FF (ps)    Registers on port paths, furthest
                                             from the mean (ps)
=========== ========== ========== ========== =================================
``clk``     335.6      243.0      190.1      5.7 at SS, 4.4 at TT, 5.4 at FF
                                             (2,206 registers)
``ref_clk`` 109.4      79.7       61.9       under 0.4 (2 registers)
=========== ========== ========== ========== =================================

The worst register clock-pin slew is 29.9 ps at TT (``signoff-5``). Sign-off
holds the registers on port paths to 50 ps of the mean, and they are within
5.7 ps at every corner. The change revisions keep the base's clock tree,
which sign-off's frozen check holds, and change 1's run gives the same
means within 0.1 ps (``record-2``).

The project's own clock-tree measurement (``make clock-report``) reads
sign-off's parasitics. On the change-2 layout, with the parasitics of its
``record-2`` run, it gives a mean ``clk`` arrival of 335.5 ps at SS and
190.2 ps at FF and a register skew of 30.8 ps at SS and 14.8 ps at FF,
within 0.1 ps of sign-off's own figures (``reports/6_clocks.txt``). The
base has the same tree, which the change revisions keep.

Reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC does not count the port budgets from the ``clk`` pin. Once the
clock tree is built, ``at_mean_arrival``, which the SDC sources from the
sign-off command's ``/opt/signoff/sdc.tcl``, picks the register clock pin
nearest the mean arrival at every corner and names it as the
``-reference_pin`` of every ``set_input_delay`` and ``set_output_delay``.
Each budget therefore counts from the edge's arrival at the block's
registers. In ``signoff-5`` the reference pins at SS were
``u_admit.cap_b3[13]$_SDFF_PP0_/CLK`` for ``clk`` and
``u_timebase.ref_count[3]$_DFFE_PP_/CLK`` for ``ref_clk``
(``timing/func/SS/effective.sdc``). Before the tree exists the same calls
give the ideal clock at the pin.

For the port budgets to hold as written, your registers on the port paths
must see each edge at the same time as the registers inside the block.
Treat the block's ``clk`` pin as a sink whose insertion delay is the mean
arrival above when you balance your tree.

Port budgets
------------

The delays are those of ``constraints/rtp_top.func.sdc``, which match the
specification's *Timing budget*. The block's share is the period less the
outside delay and the 30 ps setup uncertainty, as the specification derives
it. Every minimum delay is 0.

========================== ============================ ============================ ======== ======== ================
Group                      Inputs                       Outputs                      In (ps)  Out (ps) Block's share (ps)
========================== ============================ ============================ ======== ======== ================
ingress                    ``req<i>_valid``,            ``req<i>_ready``             400      400      570 in and out
                           ``req<i>_data``
configuration              ``cfg_req_valid``,           ``cfg_req_ready``,           350      400      620 in, 570 out
                           ``cfg_req_last``,            ``cfg_rsp_valid``,
                           ``cfg_req_data``,            ``cfg_rsp_last``,
                           ``cfg_rsp_ready``            ``cfg_rsp_data``
completions                ``cpl_valid``, ``cpl_hdr``   ``cpl_ready``,               550      400      420 in, 570 out
                                                        ``cpl_ret_valid``,
                                                        ``cpl_ret_data``
grants                     none                         ``gnt_valid``, ``gnt_data``  none     450      520 out
test, functional mode      ``scan_en``, ``test_mode``,  ``scan_out[0:14]``           400      400
                           ``scan_in[0:14]``
chain 15, functional mode  ``scan_in[15]``              ``scan_out[15]``             400      400
                           (on ``ref_clk``)             (on ``ref_clk``)
every port, shift mode     every input                  every output                 3,000    3,000
resets                     ``rst_n``, ``ref_rst_n``     none                         1,000    none     bound to the
                                                                                                       synchronizers,
                                                                                                       no hold check
========================== ============================ ============================ ======== ======== ================

What your side must meet:

- An input delay is the time that your side may take, from your launching
  register's clock to the input pin, counted from the edge at the mean
  register arrival inside the block. Your data must arrive within it and must not
  change before that edge.
- An output delay is the time that your side needs from the output pin
  to your capturing register, its setup included. The outputs are
  valid no later than the period less that delay after the edge, and your
  hold requirement at the pin must be 0 or less.
- Every input was timed driven by a ``BUFx4_ASAP7_75t_L`` and every output
  with a 5 fF load. Drive each input at least as strongly and keep each
  output's load, wire included, at 5 fF or less, or time the block again
  with your drivers and loads.
- The hub must hold a completion header while ``cpl_ready`` is low and
  must take every grant and completion return in the cycle it is valid.

Every port is registered next to its pins and buffered at the pin. In
``signoff-5`` the worst setup slack of the whole block, +23.7 ps at SS, is
on a register-to-register path (``u_admit.u_bucket.s2_gain[1]`` into
``u_admit.u_bucket.pool[1]``). The worst input setup slack at SS is
+47.7 ps, on an ingress input (``req7_data[19]`` into the port's
``req_ready`` register, ``timing/func/SS/sta.tsv``), so the ingress input
budget has little to spare. The worst output setup slack at SS is
+149.2 ps (``cfg_rsp_data[36]``). With every minimum delay at 0, the worst
input hold slack is +11.9 ps at FF (``req7_data[93]`` into its skid
register), and the worst output hold slack is +57.1 ps at FF
(``cpl_ret_data[37]``).

Traffic under a slow host
-------------------------

A granted read holds its tag and its credits until its last completion
beat is accepted. With the host answering after ``L`` cycles, counted from
the edge that samples ``gnt_valid`` to the edge that accepts the
completion, each read is in flight for ``L + 6`` cycles, so the block
grants at most ``min(1, N / (L + 6))`` reads a cycle, where ``N`` is the
number of reads that the tags and credits allow at once. Heads that wait on
the shared pool are replayed while the pool is live, and a head that has
missed three times holds both shared pools until it passes, so the rate
stays at that bound with the pool drained. The slow-host run measures it
on the RTL of each revision:

=============== ========= ============== =============== ============== ===============
Reads           ``L``     Bound, base    Measured, base  Bound, change  Measured,
                                                         1 and 2        change 1 and 2
=============== ========= ============== =============== ============== ===============
4,096 bytes     24        1.000          0.9972          0.900          0.8974
4,096 bytes     32        0.842          0.8421          0.711          0.7105
4,096 bytes     64        0.457          0.4571          0.386          0.3857
4,096 bytes     200       0.155          0.1553          0.131          0.1311
256 bytes       2,000     0.255          0.2552          0.223          0.2228
=============== ========= ============== =============== ============== ===============

The figures are grants a cycle from sign-off's bench runs in
``signoff-5`` (base), ``record-2`` (change 1) and ``record-1`` (change 2),
and they equal those of ``closure-3`` and ``eco-5``. Under the change
orders every shared draw leaves more than 256 credits free: the fewest
seen after a draw were 320 in the 4 KB phases and 260 in the 256-byte
phase. So 27 reads of 4 KB are in flight at most, against 32 on the base. A mix of
256-byte and 4 KB reads at ``L`` = 64 is granted 7.50 credits a cycle
against its bound of 7.53 on every revision.

No read waits without bound. A read that heads its function's list and
waits on shared credits is granted within 43,776 cycles at ``L`` = 64, a
bound that assumes every other head starves and holds first. The mixed
phase of the slow-host run checks every 4 KB read against it, and the
longest wait seen is 142 cycles.

Resets
------

Both resets are active low. Each is asserted asynchronously at its pin and
released through a two-stage ``rtp_reset_sync`` in its own domain. Every
other flip-flop resets synchronously, because the scan flip-flops of ASAP7
have no asynchronous reset.

=============== ================================= ==========================================
Reset           Synchronizers                     Effect
=============== ================================= ==========================================
``rst_n``       ``u_rst_sync`` on ``clk``, and    Clears the core and closes every port at
                ``u_ref_cnt_rst_sync`` on         once. After release the tables are written
                ``ref_clk`` for the tick divider  in 128 cycles, ``cpl_ready`` and
                and Gray count                    ``cfg_req_ready`` rise 128 to 136 cycles
                                                  after the first rising edge with ``rst_n``
                                                  high, and the request ports open once the
                                                  completion port has been quiet for
                                                  ``DRAIN_CYCLES`` (4,096) cycles.
``ref_rst_n``   ``u_ref_rst_sync`` on ``ref_clk`` Clears only the running flag of the time
                                                  reference. No port changes.
=============== ================================= ==========================================

What the chip must provide:

- Both clocks running while either reset is asserted, because the
  synchronous resets need clock edges. The testbench holds ``rst_n`` low
  for 12 and 16 ``clk`` cycles, and no shorter pulse has been simulated.
- ``rst_n`` at power-up. ``ref_rst_n`` alone does not clear the tick
  divider or the Gray count.
- Release at any time. The SDC bounds each reset pin to its synchronizers
  at 1,000 ps and removes the hold check, and ``signoff-5`` has +977.5 ps
  of recovery slack at SS, so no timing of the release is asked of you.
- Every completion of a read granted before ``rst_n`` must reach the
  completion port before the port has been quiet for ``DRAIN_CYCLES``
  cycles. Raise the parameter if the host can take longer than half of it.
- Both resets held high during scan shift.

Scan
----

Every flip-flop except the synchronizer stages is a scan flip-flop, in 16
chains. Chains 0 to 14 run on ``clk`` and chain 15 on ``ref_clk``, so no
chain crosses a domain. The ``clk`` chains are cut into 15 stripes of equal
count from west to east. The lengths are those of the stitch stage's log
(``logs/3_2_scan_stitch.log``) and the polarities those of the scan shift check
on the final netlist (``checks/scan_6_final/chains.json``), both of
``signoff-5``. The change revisions keep the chains: change 1 moves 13
cells and adds no flip-flop, and change 2 adds no flip-flop.

========== =========== ============================ ======== ================
Chains     Clock       Ports                        Flops    ``scan_out``
========== =========== ============================ ======== ================
0 to 2     ``clk``     ``scan_in[0:2]``,            1,206    true
                       ``scan_out[0:2]``
3          ``clk``     bit 3                        1,207    inverted
4 to 6     ``clk``     bits 4 to 6                  1,206    true
7          ``clk``     bit 7                        1,207    inverted
8 to 10    ``clk``     bits 8 to 10                 1,206    true
11         ``clk``     bit 11                       1,207    inverted
12, 13     ``clk``     bits 12 and 13               1,206    true
14         ``clk``     bit 14                       1,207    inverted
15         ``ref_clk`` bit 15                       38       true
========== =========== ============================ ======== ================

The chains hold 18,094 flip-flops on ``clk`` and 38 on ``ref_clk``; the
40 synchronizer stages stand outside them. Each
flip-flop passes its inverted output to the next one's scan input, so the
flops of a chain hold the loaded bits alternately true and inverted, and a
chain of odd length returns at ``scan_out`` the inverse of what entered at
``scan_in``. A load of the longest chain takes 1,207 cycles, 12.07 us at
100 MHz. ``scan_en`` reaches the flops through 16 chain buffers and 767
leaf buffers (``logs/3_2_scan_stitch.log``).

============================= ==================================== ==========================
Port                          Scan shift                           Functional mode
============================= ==================================== ==========================
``scan_en``                   high                                 held low
``test_mode``                 high, holds every clock gate open    held low
``scan_in[0:15]``             chain inputs, timed at 3,000 ps      not used, any level
``scan_out[0:15]``            chain outputs, timed at 3,000 ps     toggle with the last flop
                                                                   of each chain
``rst_n``, ``ref_rst_n``      held high                            as in `Resets`_
``clk``, ``ref_clk``          100 MHz each                         as in `Clocks`_
============================= ==================================== ==========================

In functional mode you must hold ``scan_en`` and ``test_mode`` low. The
functional SDC sets both to 0 by case analysis, and the netlists were
proved equal to the RTL only under those values. Of the test modes only
shift is constrained, and a capture with ``test_mode`` high and ``scan_en``
low is timed in neither SDC.

IR drop
-------

Sign-off's static analysis in ``signoff-5`` took the supply at 0.7 V with
every M9 strap of ``VDD`` and ``VSS`` held ideal, and the power of the
workload run at TT (115.3 mW). Each SRAM drew the power of its
typical-only view on that run, 5.5 mW, plus the 2 mW per SRAM that
``signoff/rtp_top.limits.toml`` adds, about 7.5 mW in all. The drops are
therefore on the safe side of the specification's 2 mW per SRAM.

====== =========== ========= ================================ ==================================
Rail   Worst drop  Share of  Where                            Left to the chip under a 3% limit
                   0.7 V                                      (derived)
====== =========== ========= ================================ ==================================
VDD    9.33 mV     1.33%     ``u_admit.u_bucket_state.u_ram`` 11.67 mV (1.67%)
VSS    9.74 mV     1.39%     ``u_admit.u_quota_grant.u_ram``  11.26 mV (1.61%)
====== =========== ========= ================================ ==================================

If the chip holds every cell to the specification's 3% per rail (21 mV),
your grid may drop the rest, 21 mV less the block's own drop, between the
supply and the block's M9 straps. At 115.3 mW the block draws about
165 mA on each rail (115.3 mW / 0.7 V). Change 1's run gives the same drops
and power to the figures shown (``record-2``), and so does change 2's
(``record-1``).

Timing views and hand-off
-------------------------

``make handoff`` writes the views of the base into
``build/rtp_top/handoff/`` and those of change 2 into
``build/eco2/rtp_top/handoff/``, each from the routed database of its
final layout. ``make signoff`` writes them too, before the level's
sign-off run, so the base's views of this guide are those of
``signoff-5``. Each folder holds the
timing models of SS, TT and FF, the abstract LEF, the SPEF, the netlist
with and without supplies, the GDS, the functional and shift SDC files and
``views.sdc``, as listed in the table below.

- Each corner's timing model is written in a session of its own that reads
  only that corner's cell libraries (SS, TT or FF). With several corners in
  one session the fast model takes the slow clock-to-output delays, which
  would hide hold misses at the chip level. In the base's models the
  delay from ``clk`` to ``gnt_valid`` at the smallest load and slew is
  500.4 ps at SS, 356.7 ps at TT and 274.2 ps at FF. The SRAM has a typical
  view only, and it serves every corner.
- The models are made from the functional SDC without the outside driving
  cell (``views.sdc``), which would otherwise be counted into every arc.
- Each session extracts and writes its own corner's SPEF. The PDK has one
  set of RC rules for every corner, so the three files hold the same
  values.
- The models leave out exceptions written with ``-to`` or ``-through``.
  The only such exceptions are the bound and the hold false path from
  ``ref_clk`` to ``clk``, whose paths end at the synchronizers inside the
  block, so no port's arc depends on them (``tools/logs.rst``).

======================================== ================================================
File                                     Content
======================================== ================================================
``rtp_top_SS.lib``, ``rtp_top_TT.lib``,  timing model of each corner
``rtp_top_FF.lib``
``rtp_top.lef``                          abstract, see `Abstract LEF`_
``rtp_top_SS.spef``,                     parasitics of the routed block, one file
``rtp_top_TT.spef``, ``rtp_top_FF.spef`` for each corner
``rtp_top.v``                            netlist
``rtp_top.pg.v``                         netlist with ``VDD`` and ``VSS``
``rtp_top.gds``                          layout, with each SRAM an empty cell
``rtp_top.func.sdc``,                    constraints of both modes
``rtp_top.shift.sdc``
``views.sdc``                            the functional SDC as the models read it
======================================== ================================================

The PDK has no layout for ``fakeregfile_128x64``, so the GDS holds the
twelve SRAMs as empty cells, and you must merge their layout at the chip
level. The netlists instantiate the PDK's SRAM, so a flat analysis needs
its LEF and Liberty view as well. Both SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so read them where that
file exists.

What sign-off did not judge
---------------------------

============================ =====================================================================
Item                         Extent in ``signoff-5`` unless named
============================ =====================================================================
DRC                          The deck ran on 65 of the die's 325 windows. 52,100 markers in 16
                             rules that stock blocks break too were not judged.
LVS                          The PDK has no LVS deck. Metal and vias were traced to the cell
                             pins and no device was extracted. The SRAM is a black box.
antenna                      Not checked, because the PDK has no antenna rules.
SRAM timing                  The SRAM has a typical-only view. The SDC derates its own delays by
                             10%, twice the 5% of everything else, and the slack of any path
                             through an SRAM is an estimate.
SRAM clock pins              Their slew, 39.0 to 43.7 ps at SS, 28.5 to 33.7 ps at TT and 23.3
                             to 28.9 ps at FF, is not judged (``make closure-paths`` on change 2
                             with the parasitics of its ``record-2`` run; the base has the same
                             tree). The SRAMs are clocked 12 to 34 ps after the registers' mean
                             arrival by design, the most at SS. The SRAM's view is
                             characterized up to 227 ps.
power and IR drop            Static only, with ideal supplies at the M9 straps. Each SRAM's
                             power is its typical view plus 2 mW, and activity comes from a
                             simulation without cell delays, so glitch power is left out.
crossings                    Checked for structure only. Gray coding, pulse widths and data
                             stability are left to the testbench, and shift mode was not
                             searched.
equivalence                  ``scan_out`` was not compared, and the comparison held ``scan_en``
                             and ``test_mode`` low. 50 of the 56,490 compare points against the
                             RTL rest on 20,000 random cycles rather than a proof.
scan                         Shift is timed by sign-off and simulated by the project's scan
                             check. Capture is neither, and no fault coverage was measured.
hand-off views               Sign-off does not compare the timing models or the LEF with the
                             layout.
replay and hold rules        Judged only through the testbench at the ports. The speculative
                             replays and the holds of the shared pools are not visible there,
                             and four mutants of that logic survive the testbench
                             (``mutants-7``).
============================ =====================================================================

Revisions
---------

The base revision is the layout of ``closure-3`` (RTL of commit f0801bc),
signed off in ``signoff-5``. The statement of work adds two change orders:

#. A function past its reserved credits draws from the shared pool only
   while more than 256 shared credits remain free after the draw.
#. The arbiter's byte charge is rounded up to whole 64-byte credits.

Each change is applied as a script on a routed database, change 1 on the
base revision's and change 2 on change 1's (``eco-5``). Pins, outline,
SRAM placement and clock tree are kept, and sign-off's frozen check holds
them, so the abstract LEF and the pin order of this guide serve every
revision, and you can place and connect the block once. The ports and
their protocol stay the same. The base revision already refuses any
reservation that would leave the shared pool below 321 credits, so a
64-credit draw stays possible under the first change. Under change 1 the
deferred store's replays test the pool against the same floor, so a
replayed head draws only what the change allows; the rates that this
gives are in `Traffic under a slow host`_. The netlists, SPEF, timing
models and GDS differ between revisions, so take the views of the
revision that you build.

Both changes lengthen the one-cycle loops of admission and of the arbiter,
which is why the specification asks the base revision to keep 60 ps of
setup slack on them. With sign-off's parasitics at SS the worst paths
into ``u_admit.sc_free`` and ``u_arbiter.deficit`` have +96.4 ps and
+100.6 ps on the base (``closure-3``), +68.0 ps and +100.6 ps after
change 1, and +68.0 ps and +116.5 ps after change 2 (``make
closure-paths`` with the parasitics of the ``record-2`` runs, equal to
``eco-5``'s). Change 1 takes 28.4 ps of the shared-credit loop's reserve,
so the base keeps the 60 ps that the specification asks of it.

================================= ================== ================== ==================
Figure                            Base               Change 1           Change 2
================================= ================== ================== ==================
run                               ``signoff-5``      ``signoff-6``      ``signoff-7``
sign-off verdict                  SIGNOFF PASS       SIGNOFF PASS       SIGNOFF FAIL on
                                  (release)          (release)          the record check
                                                                        alone
setup slack, func, SS             +23.7 ps           +22.4 ps           +22.4 ps
hold slack, func, FF              +11.6 ps           +11.6 ps           +11.6 ps
cells added, removed, resized     \-                 249, 141, 179      144, 0, 0
cells moved                       \-                 13                 0
nets rerouted (flow's count)      \-                 710                276
IR drop, VDD and VSS              1.33%, 1.39%       1.33%, 1.39%       1.33%, 1.39%
power at TT, workload             115.3 mW           115.3 mW           115.3 mW
================================= ================== ================== ==================

The cell and net counts are the change scripts' own (``eco-5``). Change 1
counts 262 cells against the statement of work's 300 (added plus moved),
and change 2 counts 144. Change 2's run failed only because its
``synth_cells`` figure had never been recorded.

On the fixed RTL (``hazard-1``) change 1 adds 268 cells, removes 137,
resizes 171 and moves 6 (274 against the limit), and change 2 adds 145.
The change script now also sizes the base's cells on paths through the new
cells that still miss after its first repair. On the base of
``own-release-1`` change 1 adds 374 cells and moves 53 after repair, over
the limit (``eco-6``).
