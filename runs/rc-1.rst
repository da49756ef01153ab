rc-1: the flow's wire values fitted to sign-off's extraction
============================================================

The flow's stages decide on estimated wires, and sign-off times the
layout with its own extraction. This run measured the two against each
other on the routed base, fitted the flow's layer values to sign-off's
nets, rebuilt the base with them and measured again. Each layout was built
with ``make revision-base THREADS=4`` in a build folder of its own, and
sign-off ran on it with ``--only parasitics,slack``. ``make rc-correlate``
then timed the layout with sign-off's SS parasitics, with both of the
flow's estimates and with the flow's own extraction.

Which wires each stage sees
---------------------------

================== ============================ ===========================================
Stage              Parasitics                   What they decide
================== ============================ ===========================================
global placement   placement estimate, signal   timing-driven spreading
repair             placement estimate, signal   port buffers, slew and setup repair
clock tree         placement estimate, clock    tree buffers, SRAM clock buffers and delays,
                   nets by the layer values     setup and hold repair (hold margin 15 ps)
route              global-route estimate,       slew, setup and hold repair (hold margin
                   ``set_layer_rc`` and vias    10 ps), the go/no-go before detailed routing
after routing      the flow's extraction        the stage's slack report only
change orders      placement estimate           repair of the touched paths
                   the flow's extraction        the revision's slack report
hand-off views     the flow's extraction        the timing models and their SPEF
clock report       sign-off's SPEF              the recorded clock figures
closure figures    sign-off's SPEF              the recorded closure figures
================== ============================ ===========================================

All wire values come from ``flow/wire_rc.tcl``. The present
place-and-route tool prices clock nets by the layer values in the
placement estimate as well, and ignores ``set_wire_rc -clock``: a clock
stage run with only the clock value changed built the same tree and gave
the same slack to the hundredth of a picosecond.

Before: the platform's values
-----------------------------

The premise of the work was that the flow's parasitics give about 40% less
clock insertion than sign-off's. On the base that is not so. The flow's own
extraction gives a mean ``clk`` arrival of 297.8 ps at SS against sign-off's
299.2 ps, by the clock report as well as by the new script, and the
estimates give more, not less. The 40% most likely dates from the clock
report's early pattern, which read about half the late arrival until
``closure-1``. The estimates were pessimistic where it matters most, by 18
to 20 ps at the 200 worst setup endpoints, because the platform's values
put 9% (placement) to 15% (global routes) more capacitance on signal nets
than sign-off, and 23 to 30% more on clock nets.

Fit
---

The script measures each routed net's centreline length on every layer and
its cuts on every via layer, and fits each layer's resistance and
capacitance a micron to sign-off's totals of all 76,031 nets by least
squares, with the cuts at sign-off's own resistance. Resistance follows
length closely (0.5% median error a net). Capacitance scatters by 10% a
net with the neighbours, and the fit of all nets leaves the clock nets,
which couple less, 13% high. A refit on the rebuilt layout moved no value
by more than 4%.

============ ============== ============== ============ ============
Layer        R platform     R fitted       C platform   C fitted
             (ohm/um)       (ohm/um)       (fF/um)      (fF/um)
============ ============== ============== ============ ============
M2           46.2           31.0           0.185        0.182
M3           36.3           32.3           0.154        0.130
M4           20.3           18.4           0.189        0.169
M5           19.3           19.2           0.172        0.144
M6           11.9           12.1           0.176        0.161
M7           12.5           13.0           0.147        0.149
signal wire  32.3           19.6           0.173        0.157
clock wire   19.3 (M5)      21.2           0.172 (M5)   0.135
============ ============== ============== ============ ============

The one value of each kind of net for the placement estimate leaves the
cuts out of its resistance. With their share in (34.7 ohm/um), the
estimate took 9.7 ps more off the worst endpoints' slack than sign-off
did, against 0.3 ps without, since most cuts sit in the stacks down to the
load pins.

Flow against sign-off
---------------------

The 200 worst setup endpoints at SS by sign-off's parasitics, with each
source's slack less sign-off's (mean, standard deviation, and the most
optimistic endpoint), and the mean ``clk`` arrival at the 17,717 register
clock pins. The middle block is the fitted values on the old layout, which
shows the values alone::

    layout       source           clk mean    ratio    diff   spread   worst
    before       sign-off          299.2 ps   1.000
                 placement         307.6 ps   1.028   -17.8      8.3    -3.4
                 global routes     313.3 ps   1.047   -20.1      7.9    -5.4
                 extraction        297.8 ps   0.996    -6.3      1.9    -1.6
    before,      placement         299.4 ps   1.001    -0.3      5.5    +9.2
    fitted       global routes     302.4 ps   1.011    -9.2      4.7    -0.9
    after        sign-off          351.3 ps   1.000
                 placement         348.2 ps   0.991    -4.0      3.5   +18.2
                 global routes     352.2 ps   1.003   -11.7      5.4    -0.6
                 extraction        349.5 ps   0.995    -7.6      2.6    -1.5

The placement estimate now matches sign-off within 4 ps on average, and
the global-route estimate stays 9 to 12 ps pessimistic. With the same
values it puts about 4% more capacitance on the signal nets than the
detailed routes carry. The optimistic +18.2 ps is one endpoint, the
clock-gating check at the enable of ``u_admit.u_defer.g_link[18]``, whose
slack rests on the gate's own clock arrival.

Sign-off before and after
-------------------------

=============================== ============== ==============
Figure                          before         after
=============================== ============== ==============
Setup, func SS                  +25.3 ps       +35.0 ps
Hold, func SS                   +32.4 ps       +35.3 ps
Setup, func FF                  +299.6 ps      +287.5 ps
Hold, func FF                   +6.4 ps        +12.2 ps
Hold, func TT                   +21.6 ps       +21.5 ps
Mean ``clk`` arrival, SS / FF   299.2 / 168.0  351.3 / 194.2
Register clock skew, SS / FF    26.8 / 16.5    17.0 / 16.0
Placed cells                    73,649         73,521
Hold buffers                    6,932          7,414
Clock buffers                   548            629
Wire length                     557,953 um     560,282 um
Wire capacitance, sign-off      86.64 pF       86.14 pF
=============================== ============== ==============

Placed cells exclude fill, taps and the SRAMs, hold buffers are the
instances named ``hold*``, and the clock figures are the clock report's
with sign-off's parasitics. Both layouts pass sign-off's slack check, and
the flow's own slack after routing moved from +18.7 to +28.2 ps at SS
against sign-off's +25.3 and +35.0 ps.

The tree builder answered the new layer values with a deeper tree: 514
leaf buffers against 422, depth 6 to 7 against 5 to 7, 52 ps more
insertion and 10 ps less skew. A clock stage run on the old placement with
only the layer values changed gave depth 7 to 8 and 320 to 330 ps, so both
the values and the new placement lengthen it. Hold repair added 482
buffers, most likely because the data wires are no longer overestimated.

Both change orders were laid again on the rebuilt base with ``make
revision-eco2`` (6 minutes). Change 1 now adds 154 cells and removes 9
(8 before), and lands on tighter paths: its touched nets start at -27.8 ps
by the placement estimate (-7.0 ps on the old base). Its repair resized
189 cells, of which 114 stay resized (102 on the old base), and legalizing
moved two inverters (``_065905_``, ``_080462_``) that no edit names, where
it moved none before. Change 2 adds 145 cells
(143 before) and needs no repair. The flow's extracted slack of both is
+30.5 ps at SS and +12.9 ps of hold at FF, and change 2's final netlist
was proved equal to its RTL. Neither revision was signed off, so the
frozen check on change 1's two moved cells is still to be seen.

``make ci-flow`` passed on the rebuilt base's stitched placement in 7
minutes: the equivalence proof, the early sign-off (placement, exceptions,
constrained, sdc), the floorplan and scan check, the scan shift, the reset
check and the placed figures (SLVT 7.8% of 63,916 cells).

Run times on four threads: each base build about 4 minutes (3 min 55 s
before, 4 min 38 s after), sign-off's parasitics 10 minutes, parasitics and
slack 10 to 11 minutes, ``make rc-correlate`` 30 s and
``make rc-correlate-fails`` 22 s, where a missing SPEF, a SPEF cut off after
20,000 nets and a fit asked for M8, which has no signal wire, were each
refused::

    rc_correlate: FAIL .../no.spef does not exist or is empty
    rc_correlate: FAIL 56213 drivers have no parasitics in .../cut_off.spef
    rc_fit: FAIL no routed wire on M8, so its values cannot be fitted

Not run
-------

Only parasitics and slack ran on each layout, and electrical on the
rebuilt one (13 of 13 items passed, 12 minutes). The clocks check (port
registers near the mean, clock slew) and the whole sign-off were not run
on the rebuilt base, so its longer insertion delay is judged there only by
slack and by the clock report's worst register clock-pin slew, 43.2 ps at
SS (44.8 ps before). The base's release run (``signoff-4``), the README's table and the
integration notes' clock figures (299.3 ps at SS) are of the old layout.
The hand-off views were not rebuilt. The ``signoff`` rows above
use sign-off's SPEF in the flow's timer, whose worst setup slack differs
from sign-off's own report by 0.7 ps before and 2.6 ps after, on port
paths whose reference register it chooses by its own means.
