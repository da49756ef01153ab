record-1: figures of the three revisions recorded from the fast checks
=====================================================================

``runs/signoff.csv`` held the figures of ``signoff-2`` for the base and none
for the change revisions. With the design at commit fd2648f (RTL of
f0801bc, change patches of fd2648f, layouts of ``closure-3`` and
``eco-5``), each revision's fast checks ran once more with ``--record``,
one revision at a time, in the working tree::

    signoff run signoff/rtp_top.toml --record --only bench,gatesim,slack,electrical,equiv,routing,drc,lvs,power,ir,size,placement,macros,grid,goals --out build/signoff/base-rec
    signoff run signoff/rtp_top_eco1.toml --record --only bench,gatesim,slack,electrical,equiv,frozen,routing,drc,lvs,power,ir,placement,goals --out build/signoff/eco1-rec
    signoff run signoff/rtp_top_eco2.toml --record --only (as change 1) --out build/signoff/eco2-rec

Every check passed in each run, and the record check wrote 26, 32 and 32
figures. The figures below equal those of the earlier runs on the same
layouts (``base10``, ``eco1-s8`` and ``eco2-s8``).

============================== ============ ============ ============
Figure                         Base         Change 1     Change 2
============================== ============ ============ ============
setup slack, SS                +23.7 ps     +22.4 ps     +22.4 ps
hold slack, FF                 +11.6 ps     +11.6 ps     +11.6 ps
power at TT, workload          115.29 mW    115.29 mW    115.29 mW
cell area                      13,050.2 um2 13,062.8 um2 13,080.8 um2
wire length                    640,051 um   641,570 um   641,761 um
cells at synthesis             63,753       \-           \-
change cells (goal 300)        \-           262          144
grant rate, workload           0.9988       0.9988       0.9988
============================== ============ ============ ============

Not recorded
------------

The figures of the port constraints' audit (``timed_endpoints``,
``excepted_endpoints``, ``exceptions``, ``max_delays_ns``) were not renewed:
the base keeps those of ``signoff-2``, and the change revisions have none.
The clocks, sdc, constrained and exceptions checks, which write them, were
not run on these layouts. ``synth_cells`` is recorded for the base only,
since ``size`` does not run on a change revision. None of these runs is a
release.
