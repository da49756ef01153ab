# wurren-rtp

wurren-rtp is the DMA read tag and bandwidth partitioner of a 400G NIC host
interface. It takes read requests from eight queue-engine ports, charges them
in bytes against per-port deficits and per-function quotas and token buckets,
gives each admitted read one of 512 PCIe tags, and returns tags and
completion-buffer credits as the completion headers come back. It runs at
1.0 GHz on the ASAP7 PDK with twelve two-port 128x64 SRAMs and is implemented
flat. The specification is [doc/plan.rst](doc/plan.rst), the port-level
behaviour [doc/interface.rst](doc/interface.rst).

![Routed layout of the base revision](doc/images/routed.png)

The picture shows the routed base revision of run `closure-3` (layout at
commit 686b7db from the RTL of f0801bc): SRAM pairs along the south edge,
logic above them, every pin on the north edge. The change-2 revision of run
`eco-5` is [doc/images/routed-change2.png](doc/images/routed-change2.png).

## Targets and results

The base revision carries the replay and hold rules of design review E15
and was closed again on the locked outline (run `closure-3`). Fifteen
sign-off checks pass on it. Both change orders were laid on it by script
(run `eco-5`), each within the statement of work's 300 cells and proved
equal to its RTL. A whole sign-off run, and with it SIGNOFF PASS, is still
to come for all three revisions: the clock, SDC, constraint and exception
checks, crossings and the rtl check were not run on these layouts. The
earlier base, without the new rules, gave SIGNOFF PASS under `--release` in
`signoff-3` (823ed20) and `signoff-4` (4547711). Every run that decided
something has a record in [runs/](runs/runs.rst). Timing and power figures
rest on the SRAM's typical-only timing view and are estimates where a path
touches an SRAM.

| Target | Specification | Base revision | Change 2 revision | Run, commit |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV 5%, 30 ps | 1.0 GHz, slack >= 0 | +23.7 ps (func), passing in both modes at SS, TT and FF | +22.4 ps (func) | `closure-3`, 686b7db; `eco-5`, fd2648f |
| Hold at SS and FF, 8 ps | slack >= 0 | +33.5 ps at SS, +21.2 ps at TT, +11.6 ps at FF | +33.5 ps at SS, +21.2 ps at TT, +11.6 ps at FF | `closure-3`; `eco-5` |
| Time-reference clock | 156.25 MHz, asynchronous, 190 ps | constrained; crossings, sdc, constrained and exceptions passed on the earlier base, not yet run on these layouts | as the base | `signoff-4`, 4547711 |
| Grant rate, sustained workload | >= 0.998 | 0.9988 | 0.9988 | `closure-3`; `eco-5` |
| Completion rate, sustained workload | >= 0.998 | 0.9988 | 0.9988 | `closure-3`; `eco-5` |
| Latency without contention | <= 8 cycles | 7 cycles | 7 cycles | `closure-3`; `eco-5` |
| Grant rate with a slow host (E15) | >= 0.98 of what the reads in flight allow | 0.997 to 1.000 of every bound | 0.997 to 1.000 of every bound | `closure-3`; `eco-5` |
| Change orders | at most 300 cells added plus moved each | change 1: 262 (249 added, 13 moved), proved equal | change 2: 144 added, proved equal | `eco-5`, fd2648f |
| Size | about 50,000 cells estimated; planned at 60,078 after the first synthesis | 63,753 cells at synthesis, 28% above the estimate; the replay and hold rules add about 4,600 cells to the deferred store | 78,203 placed cells, against 77,951 on the base | `closure-3`; `eco-5` |
| Outline | 2:1, long edge north, 46%; die at most 29,920 um2 | die 244.62 x 122.31 um (29,919 um2), locked; 47.6% at the floorplan, listed as open | same outline | `closure-3` |
| Pins | north edge, hub's order | all 1,280 on the north edge in order | unchanged, checked by `frozen` | `closure-3`; `eco-5` |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7; routing, DRC and LVS pass | routing, DRC and LVS pass | `closure-3`; `eco-5` |
| Static IR drop, SRAMs at 2 mW | <= 3% per rail | 1.39% on the worse rail | 1.39% on the worse rail | `closure-3`; `eco-5` |
| Slew, capacitance, fanout | Liberty's and the SDC's | all within; clock pins at most 43.7 ps at SS | all within | `closure-3`; `eco-5` |
| Change orders' reserve | 60 ps on the two loops | +96.4 ps shared-credit loop, +100.6 ps deficit loop | +68.0 ps shared-credit loop (change 1 takes 28.4 ps), +116.5 ps deficit loop | `closure-3`; `eco-5` |
| Power, sustained workload at TT | reported | 115.3 mW, 90.2 mW of it the SRAMs (estimate) | 115.3 mW | `closure-3`; `eco-5` |
| Testbench | every run passes | 12 of 12, on RTL and netlists | 12 of 12, on RTL and netlists | `eco-5` |
| Mutants | 85% of 30, 70% of 20 control | 100% and 90% (30 of 30, 18 of 20); the release before had 19 of 20 control | not run | `mutants-6`, 958b1a9 |
| Coverage | 90% of lines and branches | 99.4% and 99.1% | not run | `mutants-6`, a4ef64c |

## Status

The RTL was frozen at commit b39085d. The freeze was lifted for design
review E15 at commit 41de91a, and every RTL change since names E15 or the
review finding that it answers. The freeze is declared again at commit
fd2648f, which ends that work. The base's RTL is that of f0801bc, and
the change orders' patches are those of fd2648f.

The base carries the new replay and hold rules of the specification
([doc/plan.rst](doc/plan.rst), Replay and Shared-pool holds): heads that
wait on a shared pool are replayed speculatively while the pool is live,
and after 3 misses a head holds both shared pools, one head at a time. The
rules were chosen from trials on the slow-host phases (`replay-1`), checked
by the protocol models (`make model`, [doc/models.rst](doc/models.rst)) and
by a fresh review, whose findings are rows E16 to E24 of
[doc/design_review.rst](doc/design_review.rst). The testbench's `slowhost`
run holds the grant rate to 0.98 of what the reads in flight allow with the
host at 24 to 2,000 cycles, and it passes on the base and on both change
revisions.

The base was closed again from the final RTL on the outline recorded at the
first freeze, with the flow's wire values fitted to sign-off's extraction
(`rc-1`), slew repairs that see the scan and test enables, and repairs that
keep the synthesized logic (`closure-3`). Both change orders were then laid
on it by `flow/eco1.py` and `flow/eco2.py` (`eco-5`). Change 1 takes
28.4 ps of the shared-credit loop's 60 ps reserve with sign-off's
parasitics, and 31.4 ps in the flow's timing.

Open:

- No revision has had a whole sign-off run since the new rules. The base,
  change 1 and change 2 each need a whole release run at one design commit.
  `runs/signoff.csv` holds each revision's figures from its fast checks
  (`record-1`), but the port constraints' audit has not renewed its own
  figures, so the base keeps `signoff-2`'s there and the change revisions
  have none. Release 1.0 is not marked, and the hand-off views have not
  been built from these layouts.
- The floorplan's utilization, 47.6% of the locked core against the
  statement of work's starting utilization of 46%, stands in
  `signoff/pending`. The replay and hold rules add about 474 um2 of cells
  at the floorplan, and the outline is a locked goal.

Known weaknesses, none of them failed by sign-off:

- The block is 28% larger than the statement of work's estimate of about
  50,000 cells (63,753 at synthesis, `closure-3`).
- A mix of 4 KB and 256-byte reads that the pool's credits bind, rather
  than one grant a cycle, reached only about 0.97 of its credit bound in
  trials (`replay-1`): one decision a cycle, in arrival order, can't fit the
  lengths to the credits free. The `slowhost` run's mix is bound by one
  grant a cycle and is met.
- Five of the 59 mutants of the replay and hold logic survive the
  testbench (`mutants-7`), and `make replay-mutants` fails while they do:
  they change the number of misses that starve a head, the clearing of
  that count, the step at which a hold turns strict, or take a hold in the
  cycle of the head's outcome, none of which the ports show. Sign-off's
  draw catches 18 of 20 control mutants, one fewer than the release before
  (`mutants-6`): 92 only reorders replays within a round, and no test was
  found for it; 103 is equivalent as before.
- The shared run's draws at the release edge are decided against the
  holder's replays, which the ports do not show. A trial in which the
  holder is decided first is repeated one cycle later, up to four times;
  the base, change 1 and change 2 each repeat trial 4 twice.
- The protocol models leave out the live-pool rule and keep no held part
  after a tag miss (see [doc/models.rst](doc/models.rst)).
- The rtl check rests some compare points on random cycles; DRC ran on a
  sample of the die's windows; LVS traces metal only (the kit has no LVS
  deck).

The block is flat, so it has one level. Sign-off's slack check on the whole
layout is its flat timing, and no separate flat-timing script exists.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks, then synthesis,
floorplan, power grid, scan insertion and placement through the stitched
global placement, proves that netlist equal to the RTL, runs
`signoff run --early` on the placed DEF and holds the placed design to the
floorplan and scan targets, runs a scan shift through every chain, a
four-state check of the control outputs after reset, and the utilization
and SLVT figures. `make project-checks-fails` shows each of the project's
own checks refusing its bad input.

`make signoff` signs off each level of the block in turn: the base
revision, change 1 laid on its routed database and change 2 laid on
change 1's. For each level it rebuilds the layout from a clean checkout,
with its picture and, for the base and change 2, its hand-off views, then
runs the whole `signoff run` with the level's configuration
(`signoff/rtp_top.toml`, `rtp_top_eco1.toml` or `rtp_top_eco2.toml`), whose
reports and parasitics go to `build/signoff/` under the configuration's
name. Then come the clock-tree measurement and the closure figures with
those parasitics, the floorplan check on the final layout, the project's
own checks on the final netlist, and the cases that each check must
refuse. A change revision has no floorplan or placed stage of its own, so
its checks take the base's floorplan, and the clock measurement's bad case
is the base's placed design. Its RTL runs read the patched RTL in
`build/ecoN/src/`. Every level runs even when another fails, and the
target fails if any part of any level failed.

`LEVELS` chooses the levels (default `base eco1 eco2`). For example,
`make signoff LEVELS=eco2` rebuilds the databases of the base and change 1
that change 2 starts from, and signs off change 2 alone. The base takes
about five minutes to GDS on four threads. Its `signoff run` took about
4 hours 35 minutes in `signoff-3` and 4 hours in `signoff-4`, and up to 30 GB of memory, nearly all of
it in the audit of the port constraints, which traces each of the 1,042
inputs on its own. `SIGNOFF_FLAGS` is passed to the run of every level.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; a
release run (`SIGNOFF_FLAGS=--release`) compares its figures with that
file instead and cannot renew it.

Other targets: `make synth-units` (the cell count of each unit, from a
synthesis that keeps the units), `make replay-mutants` (mutants of the
replay and hold logic through the whole testbench, `make
replay-mutants-fails` for its bad inputs), `make place` (through detailed
placement), `make gds`,
`make handoff` (the hand-off views of the base in `build/rtp_top/handoff/`
and of change 2 in `build/eco2/rtp_top/handoff/`, each with a timing model
at SS, TT and FF written from the routed layout one corner a session, the
abstract LEF, SPEF, netlists with and without supplies, GDS and both SDC
files), `make picture`, `make model` (the Murphi models, outside CI;
needs Debian's rumur), and `make -C tb/unit` (the unit benches). `make closure-paths` lists the
loops of the change orders, the worst endpoints by class, the hold buffers
by class and the SRAM clock pins, with the parasitics of the last sign-off
run. `make rc-correlate` times the routed base with those parasitics, with
the flow's placement and global-route estimates and with the flow's own
extraction, compares clock insertion and the 200 worst setup endpoints, and
fits the layer values of `flow/wire_rc.tcl` to sign-off's nets
(`RC_SPEF` names another SPEF). `make rc-correlate-fails` shows it
refusing a missing or cut-off SPEF and a layer without wires. `make -f eco/eco.mk eco1` (or `eco2`) makes a copy of the sources with
the change orders' patches applied, and `make -f flow/eco.mk eco1` (or
`eco2`) lays the change on the routed database of its start, in about five
minutes a change, and proves the revision's netlist equal to its RTL.
`scripts/frozen_except.py` then writes change 1's removed and moved cells
into the `[frozen]` exceptions of its sign-off configuration.
`make -f flow/eco.mk eco-fails` shows both proofs refusing a wrong
revision (about 20 minutes, most of it the checker's budget).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step
  each runs. Everything that names them stands in `tools/`.
- OpenROAD for pictures and the floorplan check, Verilator, and KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation model of the SRAM macro |
| `tb/` | top-level testbench and reference model; `tb/unit/` unit benches |
| `model/` | Murphi models of the protocol and the admission pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | one Tcl script per layout stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, model notes |
| `eco/` | the change orders as patches of the specification, RTL and testbench |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
