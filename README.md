# wurren-rtp

wurren-rtp is the DMA read tag and bandwidth partitioner of a 400G NIC host
interface. It takes read requests from eight queue-engine ports, charges them
in bytes against per-port deficits and per-function quotas and token buckets,
gives each admitted read one of 512 PCIe tags, and returns tags and
completion-buffer credits as the completion headers come back. It runs at
1.0 GHz on the ASAP7 PDK with twelve two-port 128x64 SRAMs and is implemented
flat. The specification is [doc/plan.rst](doc/plan.rst), the port-level
behaviour [doc/interface.rst](doc/interface.rst).

![Routed layout of the change-2 revision](doc/images/routed-change2.png)

The picture is the routed change-2 revision of run `eco-5` (`make
readme-picture`): SRAM pairs along the south edge, logic above them, every
pin on the north edge. Both change orders were laid by script on the base
revision of run `closure-3`, whose picture is
[doc/images/routed.png](doc/images/routed.png). How to place, connect and
time the block is in [doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is not marked. The design files of commit fd2648f passed
release runs of the base (`signoff-5`) and change 1 (`signoff-6`), and
change 2's run failed only its record check (`signoff-7`). Two faults of
the deferred store were then found and fixed, so those runs are kept only
as the record of that design:

| Fault | Run record | RTL fix |
|---|---|---|
| A head that the scanner wakes as the hold pointer takes it is replayed twice and granted twice | `hazard-1` | cac57bc |
| A held head is not replayed on a wake at once, and a head on a shared pool is not offered again after a release of its own function | `own-release-1` | 2b5a6de |

The fixed base passed a whole sign-off run with `--record` (`signoff-9`,
SIGNOFF PASS, design files of 2b5a6de), which renewed its record. Change 1
laid on it is proved equal to its RTL and meets timing, but takes 371 cells
(332 added, 39 moved) against the disturbance limit of 300 after four forms
of the edit (`eco-6`, `eco-7`); the miss stands in `signoff/pending`.
Neither change revision has had a whole sign-off run. Release 1.0 will be
marked once change 1 fits the limit and every revision has passed a release
run.

## Targets and results

Each figure names the run that made it and the commit the run checked out.
Most figures are still of the design of fd2648f, which holds the faults
of `hazard-1` and `own-release-1`: `signoff-5` is the base's release run
and `signoff-7` change 2's whole run. Figures of the fixed base from
`signoff-9` (design files of 2b5a6de) are marked. Every run that decided
something has a record in [runs/](runs/runs.rst). Timing and power figures
rest on the SRAM's typical-only timing view and are estimates where a path
touches an SRAM.

| Target | Specification | Base revision | Change 2 revision |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, OCV 5%, 30 ps | 1.0 GHz, slack >= 0 | +23.7 ps, passing in both modes at SS, TT and FF (`signoff-5`, 0dfd32a); fixed base +33.0 ps (`signoff-9`, 299d022) | +22.4 ps (`signoff-7`, f8b29f6) |
| Hold at SS, TT and FF, 8 ps | slack >= 0 | +33.5, +21.2 and +11.6 ps (`signoff-5`); fixed base +37.6, +24.5 and +11.3 ps (`signoff-9`) | +33.5, +21.2 and +11.6 ps (`signoff-7`) |
| Time-reference clock | 156.25 MHz, asynchronous, 190 ps | constrained; crossings, sdc, constrained and exceptions pass (`signoff-5`) | crossings, sdc, constrained and exceptions pass (`signoff-7`) |
| Grant rate, sustained workload | >= 0.998 | 0.9988 (`signoff-5`) | 0.9988 (`signoff-7`) |
| Completion rate, sustained workload | >= 0.998 | 0.9988 (`signoff-5`) | 0.9988 (`signoff-7`) |
| Latency without contention | <= 8 cycles | 7 cycles (`signoff-5`) | 7 cycles (`signoff-7`) |
| Grant rate with a slow host (design review E15) | >= 0.98 of what the reads in flight allow | 0.997 to 1.000 of every bound (`signoff-5`) | 0.997 to 1.000 of every bound (`signoff-7`) |
| Change orders | at most 300 cells added plus moved each | \- | change 1: 262 (249 added, 13 moved); change 2: 144 added; each proved equal to its RTL (`eco-5`, fd2648f). On the fixed base change 1 takes 371 (332 added, 39 moved), over the limit, and change 2 144 (`eco-7`, 8f02d54) |
| Size | about 50,000 cells estimated | 63,753 cells at synthesis, 28% above the estimate, 77,951 placed (`signoff-5`); fixed base 62,987 and 77,877 (`signoff-9`) | 78,203 placed, 62,674 at synthesis (`signoff-7`) |
| Outline | 2:1, long edge north, 46%; die at most 29,920 um2 | die 244.62 x 122.31 um (29,919 um2), locked; 47.6% at the floorplan, open | same outline, held by `frozen` (`signoff-7`) |
| Pins | north edge, hub's order | all 1,280 on the north edge in order (`signoff-5`) | unchanged, held by `frozen` (`signoff-7`) |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7; routing, DRC and LVS pass (`signoff-5`) | routing, DRC and LVS pass (`signoff-7`) |
| Static IR drop, SRAMs at 2 mW | <= 3% per rail | 1.33% VDD, 1.39% VSS (`signoff-5`) | 1.33% VDD, 1.39% VSS (`signoff-7`) |
| Slew, capacitance, fanout | Liberty's and the SDC's | all within (`signoff-5`) | all within (`signoff-7`) |
| Change orders' reserve | 60 ps on the two loops | +96.4 ps on the shared-credit loop, +100.6 ps on the deficit loop (`make closure-paths` on the parasitics of `record-2`) | +68.0 ps and +116.5 ps; change 1 takes 28.4 ps (`record-2`) |
| Power, sustained workload at TT | reported | 115.3 mW, 90.2 mW of it the SRAMs (estimate, `signoff-5`); fixed base 114.9 mW (`signoff-9`) | 115.3 mW (`signoff-7`) |
| Testbench | every run passes | 16 of 16 bench items, on RTL and netlists (`signoff-5`) | 16 of 16 (`signoff-7`) |
| Mutants | 85% of 30, 70% of 20 control | 100% and 90% (30 of 30, 18 of 20 control; survivors 92 and 103) (`signoff-5`) | 100% and 85% (30 of 30, 17 of 20 control; survivors 92, 97 and 103) (`signoff-7`) |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches (`signoff-5`) | 99.4% of lines, 99.1% of branches (`signoff-7`) |

## Status

The RTL was frozen at commit b39085d. The freeze was lifted for design
review E15 at commit 41de91a, and every RTL change since names E15 or the
review finding that it answers. The freeze is declared again at commit
fd2648f, which ends that work. It was lifted twice since, each time by one
RTL change that names its failing runs: cac57bc for the `hazard` run
(`hazard-1`), and 2b5a6de for three cases of the `shared` run
(`own-release-1`). The freeze stands again from 2b5a6de. The change
orders' patches were rebased onto it.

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

- Change 1 on the fixed base is proved equal to its RTL and meets timing
  (setup +33.0 ps, hold +11.3 ps with sign-off's parasitics in a partial
  run), but takes 332 cells added and 39 moved, against the limit of 300
  (`eco-7`, listed in `signoff/pending`). The deferred store's live-pool
  floor sits at the start of 900 ps paths from the pool register, and the
  copied credit decision is 216 cells. A decision built anew (169 cells,
  proved, kept as `runs/eco-7-decision.patch`) with a floor that meets
  timing is the next form to try. Its shared-credit loop keeps 28.1 ps of
  the 60 ps reserve in the flow's timing.
- Each change revision needs a whole run with `--record` (change 2 also
  gets its `synth_cells` row), and every revision `make signoff
  SIGNOFF_FLAGS=--release` in a clean clone. The base's whole run took
  4 hours 25 minutes (`signoff-9`), nearly all of it the port audit, which
  runs a third as fast while other runs share the machine.
- The floorplan's utilization, 47.82% of the locked core against the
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
- Four of the 70 mutants of the replay and hold logic survive the
  testbench, and a fifth is caught only because it exceeds the repeat
  limit of the draws at the release edge; `make replay-mutants` fails
  while they survive. Two change the number of misses that starve a head
  or the step at which a hold turns strict, which the ports don't show.
  Two let a held head that missed on its tag bank wait on one shared pool
  rather than both, which can only add a replay (see `tb/README.rst`). Sign-off's
  draw catches 18 of 20 control mutants on the base and 17 of 20 on the
  change revisions of fd2648f (`signoff-5` to `signoff-7`). Mutant 97,
  which ties the speculative slot's free term to 0, survived on the
  changes; the shared run now has a case that catches it (24 heads must be
  granted within 26 cycles; they take 47 on the mutant), and sign-off's
  draw catches 18 of 20 on both changes of the fixed design (`hazard-1`).
  Mutant 92 only changes where the round robin resumes after an idle
  cycle, which can change the order of two heads that become ready in the
  same cycle. The specification does not fix that order, so no test was
  written for it. 103 is equivalent as before.
- The reference model keeps a function's refill slack at its current rate
  and cuts tokens above a lowered burst only at the next grant, so a write
  that lowers the rate or burst of a streaming function can make it report
  a correct grant as over the bucket. No bench run does that; the random
  probe of `own-release-1` met both.
- The `hazard` run meets the duplicate grant of `hazard-1` only at one
  alignment of the traffic. On the change revisions' RTL without the fix
  it passes, so only the base's RTL serves as its bad input. The wait
  bound of a starved head was not derived again for the fix, which lets
  the hold pointer pass a head that the scanner wakes.
- About 30 random runs in each set of `hazard-1` (100 to 504 runs) did
  not drain within 40,000 cycles, with or without the fix, all with a request on
  every port every cycle or 4 KB reads every third cycle. They were not
  examined.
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

It runs sign-off's lock, design, bench, mutant and coverage checks, the
`hazard` run on the RTL and on the RTL without its fix (`make hazard-run`
and `make hazard-run-fails`), then synthesis,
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
about two minutes to GDS on four threads on the machine of `record-2`.
A whole `signoff run` of one level took about 1 hour 45 minutes there,
nearly all of it the audit of the port constraints, which traces each port
on its own in two single-threaded timing sessions. It needs up to 33 GB in
its first minutes, while every mode and corner is timed at once, and about
15 GB after that, so two whole runs can't share a 48 GB machine
(`record-2`). `SIGNOFF_FLAGS` is passed to the run of every level.
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`; a
release run (`SIGNOFF_FLAGS=--release`) compares its figures with that
file instead and cannot renew it.

Other targets: `make synth-units` (the cell count of each unit, from a
synthesis that keeps the units), `make replay-mutants` (mutants of the
replay and hold logic through the whole testbench, `make
replay-mutants-fails` for its bad inputs), `make hazard-run` (the
testbench's `hazard` run alone, since sign-off's bench takes twelve runs
at most; `HAZARD_DESIGN` names a revision's design file), `make place` (through detailed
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
